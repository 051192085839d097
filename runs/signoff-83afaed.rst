Whole runs of commit 83afaed and the 1.0 GHz top's restart
==========================================================

1 Runs
------

Two whole runs of commit 83afaed started together from clean clones, with
``build/`` linked to an empty folder and 7 threads, in the two settings of
the runs of 9f63224 (``runs/signoff-9f63224.rst``): ``make signoff RECORD=1
THREADS=7`` at a 10-character path, and ``make layout THREADS=7`` at a
24-character path with another environment. Both built the 960 MHz revision
and the partitions' 1.0 GHz rounds, and both stopped at the top's 1.0 GHz
round. The sign-off run's summary read::

  PASS  tracker_final  (1099 s)
  PASS  slice_final  (2677 s)
  PASS  top_place  (310 s)
  PASS  top_gds  (1122 s)
  PASS  top_close  (133 s)
  PASS  eco_slice  (189 s)
  PASS  eco_tracker  (174 s)
  FAIL  eco_top  (319 s)
  FAIL  eco_extract  (55 s)
  FAIL  handoff  (111 s)
  FAIL  digest  (1 s)
  PASS  scan_sim  (259 s)
  PASS  xcheck  (77 s)
  FAIL  flat_sta  (476 s)
  PASS  clock_report  (149 s)
  PASS  check_targets  (28 s)
  PASS  check_floorplan  (25 s)
  PASS  signoff_cxp_tracker  (1042 s)  SIGNOFF PASS cxp_tracker: 28 passed
  PASS  signoff_cxp_tracker_1ghz  (1045 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed
  PASS  signoff_cxp_slice_1ghz  (1535 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed
  PASS  signoff_cxp_slice  (1556 s)  SIGNOFF PASS cxp_slice: 28 passed
  FAIL  signoff_cxp_top_1ghz  (170 s)  SIGNOFF FAIL cxp_top_1ghz: 6 passed (no database)
  FAIL  signoff_cxp_top  (1723 s)  SIGNOFF FAIL cxp_top: 28 passed; failed: gatesim

The 1.0 GHz own checks failed with the round, since they read its
database.

2 The 1.0 GHz top
-----------------

Round 1 made 116 Vt swaps and left seven AHB read-data registers short,
and the closing stage found no swap left::

  ECO start    setup WNS   -22.1 ps  TNS   -238.0 ps  hold WNS   23.6 ps  SLVT  1.88%
  ECO swapped  setup WNS   -10.9 ps  TNS    -49.9 ps  hold WNS   23.6 ps  SLVT  3.04%
  miss setup -10.9 {u_ahb.ahb_hrdata[10]$_SDFFE_PN0P_/D} func WC

These are the paths that the 960 MHz closing stage mended with 30 swaps
(``runs/signoff-9f63224.rst``, section 3). Each carries two hold buffers
that the clock tree step added while it estimated the east tap late. Round 2
(``eco/cxp_top/round2.tcl``, commit 78e8591) sizes cells on the failing
paths: 6 cells, legalized and routed again with no router marker, +8.2 ps
at SS and hold +4.8 ps at FF in the stage's sessions. The resizer's buffer
removal crashed on this database (signal 11 in
``estimateSlewsAfterBufferRemoval``), so the buffers stay.

The ECO stage of the 1.0 GHz top and every step after it were then run again
on the same build at commit 78e8591 (``make eco-cxp_top``, ``make
eco-extract-final``, ``make handoff`` and the 1.0 GHz own checks), and the
1.0 GHz top was signed off there with ``--record``. The hand-off failed once
on the old name of the closing stage's folder, fixed in commit 8159923, and
then passed. This restart is a stage run again on one build, not one run
from a clean clone at one commit.

::

  PASS  eco_top  (520 s)
  PASS  eco_extract  (8 s)
  PASS  handoff (after 8159923)  (64 s)
  PASS  digest  (1 s)
  PASS  scan_sim_1ghz  (134 s)
  PASS  xcheck_1ghz  (54 s)
  FAIL  flat_sta_1ghz  (318 s)
  PASS  clock_report_1ghz  (97 s)
  PASS  check_targets_1ghz  (42 s)
  SIGNOFF FAIL cxp_top_1ghz: 29 passed; failed: gatesim                  (1.0 GHz top, --record)

3 Rebuild in two settings
-------------------------

The second setting's run was taken through the same restart. Every level's
final DEF and netlist of both revisions came out the same in both settings.
The table below lists their md5 sums (``scripts/build_digest.sh``).

=======================================================  ================================
File                                                     md5
=======================================================  ================================
``build/flow/cxp_slice/.../6_final.def``                 6f96786437270fea21c9c2322e64cf2c
``build/flow/cxp_slice/.../6_final.v``                   a01d5336c9e01df0fc196f978229953a
``build/flow/cxp_tracker/.../6_final.def``               f550b5efb7d97a5506e7d00c5bb54d9c
``build/flow/cxp_tracker/.../6_final.v``                 37a2a88ddc0a9ad71d6ed9ce0cb6995b
``build/flow/cxp_top/.../6_final.def`` (closed)          471fe45b2d7300289aeae81af196d439
``build/flow/cxp_top/.../6_final.v`` (closed)            6fb53908c2ade74219c6ce53d0ada13d
``build/eco/cxp_slice/final/6_final.def``                e93f562d73c8c35e120a23d3fb162a32
``build/eco/cxp_slice/final/6_final.v``                  7837d79446c0074bd0599ed384818f43
``build/eco/cxp_tracker/final/6_final.def``              24c741d0770fbb49bdc671a747551c82
``build/eco/cxp_tracker/final/6_final.v``                539165b1e15fa06e8163fb1b05b70e5f
``build/eco/cxp_top_1ghz/final/6_final.def``             4f89edc9b898acf05b7adb2e1595a7b3
``build/eco/cxp_top_1ghz/final/6_final.v``               c3932669d5f6c56ce673385fb7ddb298
=======================================================  ================================

The slice's ``5_1_grt.odb`` and ``5_route.odb`` differ in bytes between the
settings while its final DEF and netlist do not. What the two files hold
apart was not read.

4 Figures
---------

The table below gives sign-off's figures (setup at SS in func, hold as the
worst of both modes and corners, power at TT on the workload).

====================  ==========  ==========  ===========  =========  =========
Configuration         Verdict     Setup       Hold         Power      IR drop
====================  ==========  ==========  ===========  =========  =========
cxp_slice             PASS (28)   +8.9 ps     +3.8 ps      27.8 mW    0.374%
cxp_tracker           PASS (28)   +15.7 ps    +7.4 ps      16.9 mW    0.590%
cxp_top               FAIL (28)   +8.1 ps     +4.8 ps      133.2 mW   0.455%
cxp_slice_1ghz        PASS (29)   +7.0 ps     +3.8 ps      28.4 mW    0.389%
cxp_tracker_1ghz      PASS (29)   +8.5 ps     +7.4 ps      17.4 mW    0.608%
cxp_top_1ghz          FAIL (29)   +8.2 ps     +4.9 ps      136.5 mW   0.474%
====================  ==========  ==========  ===========  =========  =========

The closing stage of the 960 MHz top made 30 Vt swaps and no hold pass
(setup -20.6 to +8.1 ps, hold +4.8 ps at FF). The rounds' decisions are in
the ECO records (slice 52 swaps, tracker 4 swaps and no sizing, top 116
swaps and 6 cells sized).

5 Failed and open
-----------------

Flat timing fails hold at FF in both revisions:

.. code-block:: text

   FAIL  flat_timing.func.fast.hold    WNS -2.7 ps, 9 endpoints failing     (960 MHz)
   FAIL  flat_timing.shift.fast.hold   WNS -4.7 ps, 10 endpoints failing    (960 MHz)
   FAIL  flat_timing.func.fast.hold    WNS -4.2 ps, 10 endpoints failing    (1.0 GHz)
   FAIL  flat_timing.shift.fast.hold   WNS -5.2 ps, 11 endpoints failing    (1.0 GHz)
     -4.2 hold shift FF  u_slice0/u_rsp_fifo.g_entry[2].stored[20]$_DFF_P_/QN
                         to u_response.g_stream[0].u_buffer.g_slot[1].stored[8]$_DFF_P_/D
     -5.2 hold shift FF  rst_n to u_reset.u_reset_sync.stage_first$_DFF_P_/D

The misses are on two kinds of path. The slices' response FIFO outputs
into the top's response buffers read at least 15 ps of hold at FF in the
top's own timing with the partitions' views (which sign-off shares), and
-2.7 ps flat, so the fast views are about 17 ps optimistic on these
outputs. Why was not traced. The ``rst_n`` path in shift mode counts from
the mean clock arrival, which in flat timing includes the partitions'
registers and in the top's timing does not, so the two read it 14 ps
apart (+9.3 ps in the top's shift session). Neither was mended. The flat
hold of release 1.0 was +3.1 ps.

Both tops fail one gate-level run, ``reset`` on the final netlist from the
third random start::

  fail gatesim:final/test=reset: fails from seed3: BENCH FAIL, after: ERROR cycle 40:
       link not up with 16 receive credits and ready 29 cycles after lnk_link_up (0 credits)

The synthesized netlist passes the same run from the same starts, and
equivalence of the final netlist passes. The run was not repeated with
more starts, and the cause was not traced. Both items stand in
``signoff/pending``.

In the clock report the top's registers average 622.3 ps at SS against
598.4 to 604.0 ps for the slices' port registers, so the top captures the
slices' outputs about 20 ps after they launch, which is where flat timing
finds the hold misses. Release 1.0 had the slices' port registers between
-10.1 and +19.0 ps of the top's mean.

6 Not run
---------

``signoff run --release`` passed at ``cxp_slice`` and ``cxp_tracker`` on
this build (29 checks each) and failed at their 1.0 GHz configurations
only on ``record``, because it ran before the whole run had recorded
their figures. It was not run again, nor at the tops, since the tops fail.
No tag was made.
