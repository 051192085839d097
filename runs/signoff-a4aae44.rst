Whole sign-off run of commit a4aae44, both revisions
====================================================

1 Run
-----

``make signoff RECORD=1 THREADS=7`` from a clean clone of commit a4aae44,
with ``build/`` linked to an empty folder. The run started at 18:57 and
ended at 21:56 (machine time). It rebuilt every level of the 960 MHz
revision from RTL through the top's closing stage, made the 1.0 GHz
revision by the ECO rounds on those databases (slice round 1, tracker
rounds 1 and 2, top round 1 with views of the revised partitions), wrote
the hand-off views of both revisions, ran the sign-off command on all six
configurations with ``--record`` and the project's own checks on both
revisions. The summary (``build/signoff/all/summary.txt``) read:

::

  PASS  tracker_final  (1060 s)
  PASS  slice_final  (2736 s)
  PASS  top_place  (375 s)
  PASS  top_gds  (1288 s)
  PASS  top_close  (1092 s)
  PASS  eco_slice  (151 s)
  PASS  eco_tracker  (672 s)
  PASS  eco_top  (310 s)
  PASS  eco_extract  (143 s)
  PASS  handoff  (195 s)
  PASS  scan_sim  (219 s)
  PASS  xcheck  (60 s)
  PASS  flat_sta  (384 s)
  PASS  scan_sim_1ghz  (228 s)
  PASS  clock_report  (131 s)
  PASS  check_targets  (22 s)
  PASS  check_floorplan  (20 s)
  PASS  xcheck_1ghz  (64 s)
  PASS  flat_sta_1ghz  (385 s)
  PASS  signoff_cxp_tracker  (1007 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_tracker_1ghz  (1008 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  clock_report_1ghz  (120 s)
  PASS  check_targets_1ghz  (54 s)
  PASS  signoff_cxp_slice  (1605 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_slice_1ghz  (1641 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_top  (2094 s)  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  signoff_cxp_top_1ghz  (2120 s)  SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Every step passed, and the pending list of that commit was empty.

2 Rebuild
---------

The 960 MHz databases equal those of the whole run of e031d18, and the
final databases of the ECO rounds equal those of the rounds recorded in
``runs/eco-cxp_*-round*.rst`` (md5 of every level's final DEF). The rounds
made the same edits (102, 39 and 54 cells), and the figures that the run
recorded equal the committed ones in ``runs/signoff.csv``.

3 Figures
---------

The table below gives sign-off's figures of the six configurations (setup
at SS in func, hold as the worst of both modes and corners).

====================  ==========  ==========  ===========  ==========  =========
Configuration         Verdict     Setup       Hold         Touched     Power, TT
====================  ==========  ==========  ===========  ==========  =========
cxp_slice             PASS (28)   +11.5 ps    +3.8 ps      none        27.8 mW
cxp_tracker           PASS (28)   +20.5 ps    +5.8 ps      none        16.9 mW
cxp_top               PASS (29)   +15.0 ps    +3.1 ps      none        133.0 mW
cxp_slice_1ghz        PASS (29)   +7.1 ps     +3.8 ps      0.49%       28.4 mW
cxp_tracker_1ghz      PASS (29)   +20.9 ps    +5.6 ps      0.42%       17.4 mW
cxp_top_1ghz          PASS (30)   +16.7 ps    +3.1 ps      0.56%       136.3 mW
====================  ==========  ==========  ===========  ==========  =========

.. code-block:: text

   PASS  flat_timing.func.slow.setup        WNS 7.5 ps, TNS 0.0 ps, 0 endpoints failing     (1.0 GHz)
   PASS  flat_timing.func.fast.hold         WNS 3.1 ps, TNS 0.0 ps, 0 endpoints failing     (1.0 GHz)
   PASS  clock_report.cross_level.slow      u_tracker.port_registers 40.1 ps from the top's mean, window 50.0 ps   (1.0 GHz)

The 960 MHz own checks gave the figures of the run of e031d18 (flat setup
+24.1 ps, hold +3.1 ps, tracker port registers 37.9 ps of 52.1 ps).

4 Not covered
-------------

``signoff run --release`` then ran on the six configurations of this build
(its own output folders), and each gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS cxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cxp_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The commit is tagged ``v1.0``.
