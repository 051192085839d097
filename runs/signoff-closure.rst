Whole sign-off run of commit ebf68ec
====================================

1 Run
-----

``make signoff RECORD=1 THREADS=7`` from a clean clone of commit ebf68ec,
with ``build/`` linked to an empty folder. The run started at 10:53 and
ended about 14:20 (machine time). It rebuilt every level from RTL, wrote
the partition views and the top, the hand-off views, ran the sign-off
command at every level with ``--record`` (which wrote ``runs/signoff.csv``,
committed from that clone) and the project's own checks. The summary
(``build/signoff/all/summary.txt``) read:

::

  PASS  tracker_final  (1092 s)
  PASS  slice_final  (2879 s)
  PASS  top_place  (381 s)
  PASS  top_gds  (1257 s)
  PASS  handoff  (56 s)
  PASS  scan_sim  (235 s)
  PASS  xcheck  (60 s)
  FAIL  flat_sta  (406 s), see build/signoff/all/flat_sta.log
  PASS  clock_report  (114 s)
  PASS  check_targets  (16 s)
  PASS  check_floorplan  (13 s)
  PASS  signoff_cxp_tracker  (1012 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_slice  (1483 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  signoff_cxp_top  (4503 s)  SIGNOFF FAIL cxp_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The pending list of that commit was empty, so every miss is a FAIL.

2 Figures
---------

=================================  ============  ============  ============
Figure (sign-off)                  cxp_slice     cxp_tracker   cxp_top
=================================  ============  ============  ============
verdict                            PASS          PASS          FAIL
setup at SS, worst                 +11.5 ps      +20.5 ps      +15.0 ps
hold, worst over corners           +3.8 ps       +5.8 ps       -6.2 ps (FF)
synthesized cells                  17,122        7,394         6,542
cell area                          3,059 um2     1,254 um2     1,361 um2
timed endpoints                    21,232        8,208         8,817
power (sign-off workload)          27.8 mW       16.9 mW       132.9 mW
=================================  ============  ============  ============

Own checks on the same databases:

- ``check-targets``: instances 102,218 = 9,690 top + 4 x 20,791 slice +
  9,364 tracker, -0.8% from the corrected plan of 103,000; SLVT 4.1% slice,
  0.2% tracker, 1.9% top, 3.5% overall; utilization 55.8% slice and 52.1%
  tracker (targets 54 and 52, +-2 points). PASS, 20 items.
- ``check-floorplan``: keep-out, channels (6, at most 12 um), spine 11.88 um,
  pins, layers and chains (top 40 chains, longest 355 flops). PASS, 15 items.
- ``clock-report``: port registers 38.0 ps from the top's mean at SS and
  17.5 ps at FF, window 52.1 ps. PASS.
- ``scan-sim`` and ``xcheck``: PASS.
- ``flat-sta``: setup passes (+21.2 ps SS, func); hold fails at one endpoint
  (-5.2 ps SS, -6.2 ps FF, both modes), the path that the top's sign-off
  names. The slice response outputs into the top, which missed by 5.6 ps
  at FF before the partitions' 40 ps output hold budget (commit 410db77),
  now pass.

Top flow figures of this run: hold buffers 1,071 at CTS (776 endpoints
found) and 16 at global route; scan order by leaf took the leaf changes
along the chains from 1,163 to 169; 14 cells legalized more than 10 um, the
largest 16.5 um (``wire604``, a repeater moved from over a slice into the
spine); detailed routing without an iteration cap ended clean (routing
check PASS).

3 The top's two misses
----------------------

Hold. ``u_reset.tracker_reset`` to ``u_ahb.local_increment[0]/SI``, a scan
shift path timed in both modes: the launch register hangs on a leaf of the
east tap (clock at 287 ps at FF in the flow's report) and the capture
register on a leaf of the spine tap (348 ps), 61 ps later, while the data
path is one wire. The flow's final report read -8.2 ps on it. The flow's
hold repair at CTS and global route did not leave this endpoint met after
routing; why its estimate differed was not traced.

Clock pin slew. 68.3 ps at TT at 5 pins, against 60 ps. The leaf net
``clknet_3_5__leaf_clk_tap_top_east_net_regs`` is driven by
``clkbuf_3_5__f_clk_tap_top_east_net_regs`` at (216.8, 73.2) um, beside the
tree builder's dummy load ``clkload101``, while its five registers
(``u_reset.tracker_reset``, ``u_reset.g_pipeline[4].stage_first``,
``u_request.snoop_accepted``, ``u_request.fill_accepted``,
``u_ahb.back_inv_increment[2]``) stand at y = 156 to 174 um. The cluster
diameter bound of 30 um (commit 402f460) holds for the registers, but the
leaf driver stays where the tree's branch from the east tap at
(221.6, 25.5) um put it, so the leaf wire runs about 100 um. Section 4 moves
such leaf drivers (and their dummy loads) to their registers' centroid on
the routed database; the same move in the flow's clock post-script, before
routing, was not written.

4 Closing stage on the routed top
--------------------------------

``make top-close ECO_THREADS=4`` (commit c7d966c, ``mk/eco.mk``) was run on
the routed top of the whole run, in the same build. The flow's database
was kept as ``6_final_routed.*``. Each step reads sign-off's own extraction
of its input (``signoff run signoff/cxp_top.toml --only parasitics -D
top_odb=...``, 47 to 54 s each):

1. ``eco/cxp_top/clock_leaves.tcl``: of 150 leaf nets that hold only
   register clock pins and dummy loads, one had its driver more than 30 um
   from its registers' centroid:

   ::

     ECO leaf clknet_3_5__leaf_clk_tap_top_east_net_regs: driver clkbuf_3_5__f_clk_tap_top_east_net_regs 90.7 um from its 5 registers, moved to (214.3 161.2)
     ECO 2 cells moved on 150 leaf nets
     ECO 2 nets to route in detail
     ECO router markers 0

2. ``eco/common/hold_fix.tcl`` (``make eco-hold-fix``) on the moved
   database's extraction. Moving the leaf driver brought the launch clock
   of ``u_reset.tracker_reset`` earlier, and the hold miss read -8.5 ps:

   ::

     ECO start    setup WNS    15.0 ps  TNS      0.0 ps  hold WNS   -8.5 ps  SLVT  1.93%
     [INFO RSZ-0046] Found 1 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 1 hold buffers.
     ECO repaired setup WNS    15.0 ps  TNS      0.0 ps  hold WNS    7.0 ps  SLVT  1.93%
     ECO router markers 0

   The ECO's start figures (setup +15.0 ps, hold -6.2 ps on the unmoved
   database) equal sign-off's, since both read sign-off's extraction.

3. The closed database, its GDS, DEF and netlist took the flow's
   ``6_final.*`` names, with sign-off's SS extraction as ``6_final.spef``.

The top's sign-off and the own checks were then run again on the closed
top. The first closed database failed sign-off's grid check: the fill and
the delay cell added by the stage had 113,824 supply pins on no net
(slack and clocks passed). The ECO output now runs ``global_connect``
before writing (commit 9d9f7b3), and the stage was run again from the
flow's routed database with 6 threads; its log lines were the same as
above (one leaf driver moved 90.7 um, one delay cell, 0 router markers).

5 Result on the closed top
--------------------------

``signoff run signoff/cxp_top.toml -j 8 --record`` on the closed top
(commit ce3f8e2 in the same build):

::

  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.0 ps and hold +3.1 ps (worst over the corners and modes), clock
pin slew at most 34.9 ps at TT; drc took 1,567 s at 8 jobs.

Own checks on the closed top and the partitions of the whole run:

- ``flat-sta``: PASS, 16 items; setup +24.1 ps (SS), hold +18.5 ps (SS)
  and +3.1 ps (FF), in both modes.
- ``clock-report``: PASS; port registers 37.9 ps (SS) and 17.4 ps (FF)
  from the top's mean, window 52.1 ps.
- ``check-targets``: PASS; 102,219 instances (9,691 top), top SLVT 1.9%.
- ``check-floorplan``, ``scan-sim``, ``xcheck``: PASS.
- ``make handoff VIEW_STAGE=6_final`` wrote the views again from the closed
  top.

6 Open
------

- No clean ``make signoff`` at one commit has run with the closing stage
  in it; ``scripts/signoff_all.sh`` runs it since commit 6ca2341.
- Hold repair at the top's CTS still inserts about 1,070 buffers (776
  endpoints in this run), after the scan order by leaf; not traced further.
- The largest legalization move of the top's placement is 16.5 um
  (repeaters from over a slice into the spine).
