Whole sign-off run of commit e031d18
====================================

1 Run
-----

``make signoff RECORD=1 THREADS=7`` from a clean clone of commit e031d18,
with ``build/`` linked to an empty folder. The run started at 16:39 and
ended at 19:54 (machine time). It rebuilt every level from RTL, placed and
routed the top with views of the routed partitions, ran the top's closing
stage (``make top-close``), wrote the hand-off views, ran the sign-off
command at every level with ``--record`` and the project's own checks.
This commit's ``make signoff`` builds the 960 MHz revision only. The
summary (``build/signoff/all/summary.txt``) read:

::

  PASS  tracker_final  (1185 s)
  PASS  slice_final  (2915 s)
  PASS  top_place  (361 s)
  PASS  top_gds  (1218 s)
  PASS  top_close  (877 s)
  PASS  handoff  (45 s)
  PASS  scan_sim  (180 s)
  PASS  xcheck  (48 s)
  PASS  flat_sta  (306 s)
  PASS  clock_report  (88 s)
  PASS  check_targets  (14 s)
  PASS  check_floorplan  (14 s)
  PASS  signoff_cxp_tracker  (818 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_slice  (1300 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_top  (4995 s)  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every step passed, and the pending list of that commit was empty.

2 Rebuild
---------

The run rebuilt the databases of the whole run of ebf68ec and its closing
stage exactly. The md5 sums of the partitions' ``1_synth.v``,
``6_final.def`` and ``6_final.v``, of the top's routed DEF and netlist
before the closing stage and of the closed top's DEF are equal in both
builds. The GDS and SPEF files differ in their headers. The closing stage
made the same two edits as before.

.. code-block:: text

   ECO leaf clknet_3_5__leaf_clk_tap_top_east_net_regs: driver clkbuf_3_5__f_clk_tap_top_east_net_regs 90.7 um from its 5 registers, moved to (214.3 161.2)
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO router markers 0

The sign-off figures that the run recorded equal the committed ones in
``runs/signoff.csv``, so the file did not change.

3 Figures
---------

The table below gives sign-off's figures (func mode, worst of both modes
for hold) and the own checks.

=================================  ============  ============  ============
Figure                             cxp_slice     cxp_tracker   cxp_top
=================================  ============  ============  ============
verdict                            PASS (28)     PASS (28)     PASS (29)
setup, SS                          +11.5 ps      +20.5 ps      +15.0 ps
hold, worst                        +3.8 ps       +5.8 ps       +3.1 ps
clock pin slew, TT                 25.6 ps       55.6 ps       34.9 ps
static drop, VDD                   0.37%         0.59%         0.46%
power at the workload, TT          27.8 mW       16.9 mW       133.0 mW
synthesized cells                  17,122        7,394         6,542
=================================  ============  ============  ============

.. code-block:: text

   PASS  flat_timing.func.slow.setup        WNS 24.1 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_timing.func.fast.hold         WNS 3.1 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  clock_report.cross_level.slow      u_tracker.port_registers 37.9 ps from the top's mean, window 52.1 ps
   PASS  instances:all            102219 = 9691 top + 4 x 20791 slice + 9364 tracker, -0.8% from the planned 103000 (tolerance 5%, cells and macros, no taps, fill or decap)
   PASS  utilization:cxp_slice    55.8% = (3114 cells + 5618 macros) / 15656 um2 (target 54 +- 2 points, taps included, routed, tree and hold buffers included)

4 Hold buffers at the top
-------------------------

The top's CTS repair still inserts 1,071 hold buffers at 776 endpoints
(``repair_timing -hold_margin 15``). A count on the closed top's netlist
(1,088 hold cells) shows where they go. 535 drive D pins of ``u_request``
registers, 536 drive further hold cells, and 140 drive scan SI pins.
Tracing the ``u_request`` D pins back, 476 of the registers take
``fab_snp_req_data`` (308) and ``fab_fill_data`` (168) straight from the
ports. Their inputs carry a minimum delay of 0 at the mean clock arrival,
while the top's registers are clocked up to 29 ps after the mean at SS
(586.4 ps mean, 615.7 ps latest in the clock report), so with the 8 ps
hold uncertainty and the flow's 15 ps margin each such path needs two
delay cells. The scan paths are no longer the main cause. Moving the
fabric input registers to earlier leaves was not tried.

5 Not covered
-------------

The 1.0 GHz revision is not part of this commit's ``make signoff``. Its
ECO rounds ran on the databases of the whole run of ebf68ec, which are equal
to this run's, and are recorded in ``runs/eco-cxp_*-round*.rst``.
