Whole runs of commit 9f63224, stopped at the top's closing stage
===============================================================

1 Runs
------

Two whole runs of commit 9f63224 started together from clean clones, each
with ``build/`` linked to an empty folder and 7 threads:

- ``make signoff RECORD=1 THREADS=7`` in a clone at a 10-character path;
- ``make layout THREADS=7`` in a clone at a 24-character path, without
  ``RECORD`` and with two more environment variables of 69 and 517
  characters, so that the process environment differed in content and size.

Both stopped at the same step::

  PASS  tracker_final  (1502 s)
  PASS  slice_final  (3066 s)
  PASS  top_place  (288 s)
  PASS  top_gds  (1220 s)
  FAIL  top_close  (46 s), see build/signoff/all/top_close.log

2 Rebuild in two settings
-------------------------

Every database that both runs built is the same. The table below gives the
md5 sums (first 8 digits).

=====================================  ========  ========
Database                               Run 1     Run 2
=====================================  ========  ========
slice ``3_place.odb``                  25deb31e  25deb31e
slice ``4_cts.odb``                    ae90f7e6  ae90f7e6
slice ``6_final.def``                  6f967864  6f967864
slice ``6_final.v``                    a01d5336  a01d5336
tracker ``4_cts.odb``                  025ab000  025ab000
tracker ``6_final.def``                f550b5ef  f550b5ef
tracker ``6_final.v``                  37a2a88d  37a2a88d
top ``4_cts.odb``                      4a617bde  4a617bde
top ``6_final_routed.def``             e83b0d47  e83b0d47
top ``6_final_routed.v``               ae460270  ae460270
=====================================  ========  ========

The slice's ``4_cts.odb`` is also that of two runs of the step at 4
threads, from the same placement, in a third and a fourth setting.

3 Failure
---------

The closing stage timed the routed top on sign-off's extraction and found
setup missed, which its hold passes could not mend::

  session func WC setup -20.6 hold 23.6 misses 8
  session func BC setup 181.5 hold 4.8 misses 0
  miss setup -20.6 {u_ahb.ahb_hrdata[8]$_SDFFE_PN0P_/D} func WC
  eco_close: setup is missed in .../eco/cxp_top/start, which a hold pass cannot mend

All eight endpoints are AHB read-data registers, reached from the AHB
inputs. The inputs count from the registers' mean clock arrival (621.3 ps
late at SS at the reference register), while the read-data registers hang
on the east tap and are clocked at 528.7 ps (early, with derate). The clock
tree step balanced the east tap on placement estimates, and the routed east
tap comes out about 40 ps earlier than that estimate, as the trial of the
clock tree step from the placement of release 1.0 showed too. In release 1.0
the same paths met setup at SS with at least 15 ps. The top's placement
differs from that of release 1.0, and the rest of the loss was not traced.

4 Fix
-----

The closing stage (``scripts/eco_close.sh``) now mends a setup miss with Vt
swaps on the routed database, every wire kept (``eco/common/setup_pass.tcl``
and ``apply_swaps.tcl``), before its hold passes. On this routed top it made
30 swaps in one pass, 2 minutes::

  ECO start    setup WNS   -20.6 ps  TNS   -122.0 ps  hold WNS   23.6 ps  SLVT  1.58%
  ECO swapped  setup WNS     8.1 ps  TNS      0.0 ps  hold WNS   23.6 ps  SLVT  1.88%
  session func WC setup 8.1 hold 23.6 misses 0
  session func BC setup 187.9 hold 4.8 misses 0

The fix landed as commit 83afaed, whose whole run follows
(``runs/signoff-83afaed.rst``). The east tap's estimate was not mended.
