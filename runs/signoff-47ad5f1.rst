Whole runs of commit 47ad5f1 (release 1.0.1)
============================================

1 Runs
------

Two whole runs of commit 47ad5f1 started together from clean clones, with
``build/`` linked to an empty folder and 7 threads:
``make signoff RECORD=1 THREADS=7`` at a 10-character path, and
``make layout THREADS=7`` at a 24-character path with two more environment
variables, one of them 517 characters long. The setting repeats the one of
the runs of 83afaed, because the trace of the last rebuild found the
process environment to be what moved the clock tree step's layout
(``runs/rebuild-environment.rst``). The sign-off run's summary read::

  PASS  tracker_final  (1349 s)
  PASS  slice_final  (2910 s)
  PASS  top_place  (319 s)
  PASS  top_gds  (1239 s)
  PASS  top_close  (1008 s)
  PASS  eco_slice  (264 s)
  PASS  eco_tracker  (214 s)
  PASS  eco_top  (958 s)
  PASS  eco_extract  (10 s)
  PASS  handoff  (208 s)
  PASS  digest  (1 s)
  PASS  scan_sim  (271 s)
  PASS  xcheck  (65 s)
  PASS  flat_sta  (421 s)
  PASS  clock_report  (125 s)
  PASS  check_targets  (19 s)
  PASS  check_floorplan  (19 s)
  PASS  scan_sim_1ghz  (265 s)
  PASS  xcheck_1ghz  (63 s)
  PASS  flat_sta_1ghz  (409 s)
  PASS  signoff_cxp_tracker_1ghz  (1092 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_tracker  (1101 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  clock_report_1ghz  (110 s)
  PASS  check_targets_1ghz  (52 s)
  PASS  signoff_cxp_slice_1ghz  (1718 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_slice  (1719 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  signoff_cxp_top  (2508 s)  SIGNOFF FAIL cxp_top (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  signoff_cxp_top_1ghz  (2508 s)  SIGNOFF FAIL cxp_top_1ghz (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

The layout run passed every step up to the digest. Every step of the
sign-off run passed but the tops' sign-off, and the tops failed one item
only: the pending row of the gate-level ``reset`` run, since nothing failed
under it. Sign-off fails a row under which nothing fails::

  fail gatesim:pending/final/test=reset: nothing fails under the pending row
       cxp_top*:gatesim:final/test=reset: remove the row

The row was removed in commit 4114b5b, which changes no file that the
build reads, and the release runs of section 6 then ran on this build.

2 Closing stages
----------------

The 960 MHz top's closing stage now also times hold flat at FF in both
modes, with the partitions' netlists and SPEFs in place of their views
(design review CL-5). It needed two passes. The first made 30 Vt swaps for
the AHB read-data paths at the east tap, and the second put 98 delay cells
ahead of 97 endpoints under the 5 ps margin, most of them the top's
response buffers behind the slices' response FIFOs.

==============================  ==========  ==========  ==========
Stage timing                    Start       Pass 1      Pass 2
==============================  ==========  ==========  ==========
setup, func SS                  -20.6 ps    +8.1 ps     +8.5 ps
hold, views, FF                 +4.8 ps     +4.8 ps     +12.5 ps
hold, flat, func FF             -2.7 ps     -2.7 ps     +3.8 ps
hold, flat, shift FF            -4.7 ps     -4.7 ps     +3.8 ps
==============================  ==========  ==========  ==========

The 1.0 GHz rounds started from these databases. The slice's round made
its swaps and moved three launching registers to SLVT (setup -3.5 to
+7.0 ps), the tracker's met after round 1 (-5.1 to +8.5 ps), and the top's
round 1 made 117 Vt swaps (-22.8 to -10.6 ps) and round 2 sized 5 cells
(+8.2 ps). The top's closing stage then met without a pass, with flat hold
+2.8 ps at FF in both modes. ``make eco-targets-cxp_top`` counted 125
touched instances (1.24%).

3 Rebuild in two settings
-------------------------

Every file of ``build/signoff/all/digest.txt`` came out the same in both
runs, the intermediate databases of the slice and the tracker included, and
the partitions' files equal those of the runs of 83afaed. The table below
lists every level's final DEF and netlist (``scripts/build_digest.sh``).

=======================================================  ================================
File                                                     md5
=======================================================  ================================
``build/flow/cxp_slice/.../6_final.def``                 6f96786437270fea21c9c2322e64cf2c
``build/flow/cxp_slice/.../6_final.v``                   a01d5336c9e01df0fc196f978229953a
``build/flow/cxp_tracker/.../6_final.def``               f550b5efb7d97a5506e7d00c5bb54d9c
``build/flow/cxp_tracker/.../6_final.v``                 37a2a88ddc0a9ad71d6ed9ce0cb6995b
``build/flow/cxp_top/.../6_final.def`` (closed)          a3d00ef0002f2e1de90e048305ce9010
``build/flow/cxp_top/.../6_final.v`` (closed)            95f6e10d4d43cfdf646734d9bab0df80
``build/eco/cxp_slice/final/6_final.def``                e93f562d73c8c35e120a23d3fb162a32
``build/eco/cxp_slice/final/6_final.v``                  7837d79446c0074bd0599ed384818f43
``build/eco/cxp_tracker/final/6_final.def``              24c741d0770fbb49bdc671a747551c82
``build/eco/cxp_tracker/final/6_final.v``                539165b1e15fa06e8163fb1b05b70e5f
``build/eco/cxp_top_1ghz/final/6_final.def``             82546bfe08f1de9ff797e45d7d226838
``build/eco/cxp_top_1ghz/final/6_final.v``               57410ff0acd23ee263cb65d1a3e91c3b
=======================================================  ================================

Both runs were made on one machine. No other machine was available, so the
runs cover a change of path and environment but not of host.

4 Figures
---------

The table below gives sign-off's figures (setup at SS in func, hold as the
worst of both modes and corners, power at TT on the workload).

====================  ==========  ==========  ===========  =========  =========
Configuration         Verdict     Setup       Hold         Power      IR drop
====================  ==========  ==========  ===========  =========  =========
cxp_slice             PASS (28)   +8.9 ps     +3.8 ps      27.8 mW    0.374%
cxp_tracker           PASS (28)   +15.7 ps    +7.4 ps      16.9 mW    0.590%
cxp_top               FAIL (28)   +8.5 ps     +12.5 ps     133.2 mW   0.455%
cxp_slice_1ghz        PASS (29)   +7.0 ps     +3.8 ps      28.4 mW    0.389%
cxp_tracker_1ghz      PASS (29)   +8.5 ps     +7.4 ps      17.4 mW    0.608%
cxp_top_1ghz          FAIL (29)   +8.2 ps     +12.5 ps     136.5 mW   0.474%
====================  ==========  ==========  ===========  =========  =========

The tops' hold is read through the partitions' views, which give the
latest clock-to-output (design review CL-5). Flat timing is the figure to
use for the crossings.

Own checks of the run, from their summaries::

   flat-sta         func SS setup +22.3 ps, hold +20.3 ps; FF hold +3.8 ps (both modes)
   flat-sta 1ghz    func SS setup +9.1 ps, hold +17.9 ps; FF hold +2.8 ps (both modes)
   clock-report     slice port registers clocked 37.9 to 43.5 ps before the top's mean at SS, tracker's 33.7 ps after (window 52.1 ps)

The top's power adds the power of each partition's own sign-off run to its
own cells (``macro_power_mw`` of the 960 MHz top is 4 x 27.78 + 16.87 mW).
The 118.8 mW that an unrecorded run of the 1.0 GHz top read in an earlier
session is 17.5 mW under the recorded 136.3 mW, which is the 1.0 GHz
tracker's own figure, so that run most likely found no tracker run to add.
This was worked out from the figures and was not run again.

5 Failed and open
-----------------

Nothing stands in ``signoff/pending``. The items below are open or were
found by probes outside sign-off's runs.

The locked testbench's ``bring_up`` task reads ``lnk_proxy_up`` at the
first falling edge after ``rst_n`` rises, before edge 5, from which the
port is defined to hold 0. From a random start in which the port powers up
at 1, the bench raises ``lnk_link_up`` during the proxy's initialization
and times out. Sign-off's starts (three seeds and all ones) pass on this
run's final netlists, but the reset run over seeds 1 to 300 on the 960 MHz
final netlist failed from 22 of them::

  13 starts  ERROR cycle 40: link not up with 16 receive credits and ready 29 cycles after lnk_link_up
   9 starts  cxp_slice_evict_buffer.sv:167 or :168: Assertion failed (edge 2)

The second kind comes from the evict buffer's checks, which arm on any
reset, including a pulse that the random power-up state of the reset
pipeline gives before ``rst_n`` has arrived, and then meet random requests.
Neither is a fault of the netlist: the run of 83afaed failed sign-off's
third start on the first kind, and the synthesized netlist failed 10 of 300
starts the same way. The testbench is locked and the RTL frozen, so both
stay as they are.

The east tap of the top's clock still comes out earlier once routed than
the clock tree step estimates, which costs the AHB read-data paths setup
(-20.6 ps at the closing stage's start). The closing stage mends them with
30 Vt swaps, and the 1.0 GHz round 2 with sizing. The path to
``u_ahb.ahb_hrdata[8]`` was timed at SS on this run's ``4_cts.odb`` with
the tree step's estimate (``set_wire_rc -clock -layer M5``) and on
``6_final_routed.odb`` with its SPEF. The table below gives the clock
arrivals.

=======================================  ==========  ==========  ==========
Clock arrival at SS                      Estimate    Routed      Change
=======================================  ==========  ==========  ==========
trunk hub, from ``clk``                  132.3 ps    105.4 ps    -26.9 ps
east tap register (capture)              571.7 ps    528.7 ps    -43.0 ps
register at the mean (port reference)    641.6 ps    624.9 ps    -16.7 ps
=======================================  ==========  ==========  ==========

The trunk from the clock pin to the hub is estimated at about twice its
routed load (12.7 against 6.4 fF at ``clk_trunk_root``), while the spine
beyond the hub is estimated at or under its routed load (39.5 ps routed
against 34.8 ps at ``clk_trunk_spine_1``). The east tap leaves the trunk at
the hub and the other taps run on along the spine, so once routed the east
tap gains 26 ps on the mean that the port budgets count from. A fix must
give the tree step the trunk's routed load per segment, or balance the
taps again after global routing. It was not tried in this release.

The hand-off Liberty views of every level come from the same
``write_timing_model`` and so carry the latest clock-to-output at FF too.
Hold into a neighbour of the block must be judged with the netlists and
SPEFs of the hand-off, as the closing stage does here.

6 Release runs
--------------

``signoff run --release`` then ran at the six configurations on this build,
in a checkout of commit 4114b5b with the recorded figures, each in its own
output folder, and each gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS cxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cxp_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' release runs started before the checkout took commit
4114b5b and read the pending list of 47ad5f1, whose only row names the
tops. The whole run itself did not give SIGNOFF PASS at the tops, because
of the stale row, and the whole run of section 7 showed it at commit 4114b5b. The release is tagged ``v1.0.1``.


7 Whole run of 4114b5b
----------------------

A third whole run, ``make signoff RECORD=1 THREADS=7`` from a clean clone of
commit 4114b5b, ran after the release runs at low priority. Its summary
read::

  PASS  tracker_final  (2433 s)
  PASS  slice_final  (4119 s)
  PASS  top_place  (388 s)
  PASS  top_gds  (1311 s)
  PASS  top_close  (801 s)
  PASS  eco_slice  (229 s)
  PASS  eco_tracker  (170 s)
  PASS  eco_top  (828 s)
  PASS  eco_extract  (10 s)
  PASS  handoff  (177 s)
  PASS  digest  (1 s)
  PASS  scan_sim  (199 s)
  PASS  xcheck  (52 s)
  PASS  flat_sta  (334 s)
  PASS  clock_report  (109 s)
  PASS  check_targets  (19 s)
  PASS  scan_sim_1ghz  (221 s)
  PASS  check_floorplan  (19 s)
  PASS  xcheck_1ghz  (54 s)
  PASS  flat_sta_1ghz  (388 s)
  PASS  signoff_cxp_tracker_1ghz  (937 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_tracker  (965 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  clock_report_1ghz  (114 s)
  PASS  check_targets_1ghz  (56 s)
  PASS  signoff_cxp_slice_1ghz  (1507 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_slice  (1540 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_top  (1754 s)  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  signoff_cxp_top_1ghz  (1779 s)  SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Every final DEF and netlist in its digest equals the runs of 47ad5f1. Only
the slice's ``5_1_grt.odb`` and ``5_route.odb`` differ in bytes, as in the
runs of 83afaed. With the stale row gone, this one run at one commit gave
SIGNOFF PASS at all six configurations with every own check passing.
