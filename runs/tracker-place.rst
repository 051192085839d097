Tracker placement
=================

The tracker was taken from RTL through detailed placement and setup repair
with ``make tracker-place`` at 4 threads, timed as the slice is (SS, scan
flops, clock gates, derates, uncertainty, ideal clocks). Hold, the clock
tree and routing were not run.

Synthesis gave 7,396 cells (1,527 flops, 27 clock gates) and 969 um2 of
cells beside 562 um2 of macros. The first 23.328 um wide outline placed at
47.8%, under the 52% target, so the core was narrowed to 20.25 um. The
table below compares the two runs.

=======================  ===============  ===============
Figure                   23.328 um        22.41 um
=======================  ===============  ===============
instances                8,922            8,919
standard cell area       1,100 um2        1,102 um2
utilization              47.8 %           50.0 %
setup WNS                +48.95 ps        +122.55 ps
=======================  ===============  ===============

The two runs also differ in their netlists, since the tracker RTL changed
between them, so the slack gain is not due to the outline alone. The worst
endpoint of the final run is ``lnk_proxy_up`` (158.6 ps of 281.2 ps), and
the worst register inputs are the scan enables of ``u_free_map.kind``,
where ``scan_en`` reaches 92 flops through a single BUFx10:

.. code-block:: text

   lnk_proxy_up (output)                          281.18  158.63  122.55 (MET)
   u_free_map.kind[232]$_DFFE_PP_/SE (SDFHx1)     942.79  809.90  132.89 (MET)

The early sign-off run first failed sdc only for the missing
``[[timing.port]]`` entries. With those in the configuration it ends in
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passed. The full run took 3.5 min.
