Release 1.1: area and power recovery at the top
===============================================

1 Change
--------

Release 1.0.2 closed the 960 MHz top with 1,334 hold and delay cells in
10,114 own instances (runs/top-baseline-1.0.2.rst). Release 1.1 changes only
the top's clock step, its repair settings, its global-route hooks and the
legalization of its cells. The RTL, the partitions and their 1.0 GHz rounds,
the top's outline, keep-out, pins, partition placement and power grid are
those of release 1.0.2. The new structure and its derivation are in
doc/plan.rst section 13.1. The table below lists the changes.

====================================================  ==========================================
Change                                                Cause
====================================================  ==========================================
port taps for the registers that capture the fabric,  a 0 ps minimum input delay at the mean
link and AHB inputs and for the registers behind      needs the capture about 40 ps ahead of the
them, about 55 ps ahead of the core taps at SS        mean at FF (review finding TC-1)
clock wire model fitted to the routed top             the clock step read the east tap 58 ps and
(``cxp_top_clock_model.tcl``)                         the partition taps 21 to 34 ps late
                                                      (runs/top-clock-model.rst)
hold margins by path class from the timer             one margin of 15 ps rested on the views'
correlation, data inputs repaired apart               difference, which the flat pass removes
                                                      (runs/top-timer-correlation.rst)
shift-mode hold repaired from the shift SDC in a      pads by chain number and by name at the
session of its own                                    reset synchronizer
flat hold pass at FF for paths out of the             the closing stage mended 73 slice response
partitions, before routing                            paths after routing (design review CL-5)
cells over a partition set just outside it before     repeaters over the partitions were
every legalization                                    legalized 16.5, 33 and 95 um away
====================================================  ==========================================

2 Trials at the clock step
--------------------------

Each trial ran the top's clock step and its shift session on the placed top
of release 1.0.2 with the partitions of that release. The count is that of
``make check-targets`` on the trial's database after the clock step. The
trials before the clock model read the shift SDC inside the clock step's
session, which left a shift input delay on rst_n in the functional SDC, so
their setup figures are not comparable, while their hold cell counts are.
The table below gives the hold and delay cells by kind.

=========  =======  =========  ============  =====  =====  ====  =====  =====
Trial      Port     Followers  Margins       Model  Total  Fab.  SI     Other
           advance             reg/in/flat
=========  =======  =========  ============  =====  =====  ====  =====  =====
1.0.2      none     none       15           M5     1,223  --    --     --
a25        25 ps    none       15/15/15      M5     1,853  890   108    710
p60fn      60 ps    none       8/8/8         M5     1,054  256   19     738
p60f2      60 ps    2 cells    8/8/8         M5     529    310   20     151
p70f2      70 ps    2 cells    8/8/8         M5     343    254   19     38
p70f3      70 ps    3 cells    8/8/8         M5     710    540   21     87
c2         70 ps    2 cells    17/8/13       M5     971    249   527    108
c4         60 ps    2 cells    17/8/13       fit    1,355  551   512    148
c3         60 ps    2 cells    15/8/13       fit    948    551   111    142
c6         50 ps    2 cells    15/8/13       fit    857    468   126    130
54e58f2    50 ps    2 cells    15/7/10       fit    798    456   126    128
2972a17    50 ps    2 cells    15/7/10       M5/fit 892    365   144    244
=========  =======  =========  ============  =====  =====  ====  =====  =====

Three attempts decided the structure. Port taps alone (a25, p60fn) moved the
hold cells from the inputs to the paths behind the port registers. Port taps
with the registers behind them (p60f2, p70f2) brought the count to 343 with
8 ps margins, but the margins had no correlation behind them, and the review
of the structure found the 5% window broken and an output register on a port
tap (TC-2, TC-3). With the fitted clock model and the correlation's margins
(c3 to the final settings) the scan hops, whose hold slack lies between 12
and 20 ps, became the second largest group, and they turn on the 15 ps
margin (c4 and c3 differ by 2 ps of margin and 400 cells). The west strip's
port tap reaches its earliest arrival with one delay buffer, so the advance
stops counting below about 55 ps, and the fabric inputs keep about 2.5 delay
cells each. The target of 300 stays pending (signoff/pending).

The validation of 54e58f2 (section 3) failed sign-off's clock check with
96 ps of clock slew at TT on three east registers. The tree builder had
taken the fitted model as its wire (0.085 fF/um down the east column) and
put the east area's ten AHB input registers, which had a port tap of their
own, on leaves up to 154 um across. Commit 2972a17 gives the builder the
platform's M5 wire again, keeps the model for the balance, and leaves a port
group of fewer than 20 registers on its core tap. Its longest leaf is 57 um,
as in release 1.0.2, at 892 hold and delay cells after the clock step. The
column M5/fit names that split.

3 Validation runs
-----------------

The top of each candidate commit was built from its placement to the
closed top, in a build that held the partitions of release 1.0.2, ahead of
the whole run. The table below gives what each reached.

=========  ==========  ==========  =========  ==================================  ==========
Commit     Clock step  Routed      Closed     Closing stage                       Hold cells
           cells       (sign-off)             (first timing, SS setup, FF hold)
=========  ==========  ==========  =========  ==================================  ==========
54e58f2    798         835         844        +4.8 ps, -4.5 ps; one hold pass     844
2972a17    892         1,062       1,062      -58.9 ps, +2.4 ps; one Vt swap pass 1,062
=========  ==========  ==========  =========  ==================================  ==========

On 54e58f2 the closing stage's first timing read two scan hops short of
hold at FF and four slice response paths under its 5 ps margin in flat
timing, and one pass of 9 delay cells met both. A partial sign-off of its
closed top then failed the clock check on three east registers (96 ps of
clock slew at TT, section 2).

.. code-block:: text

   session func BC setup 196.9 hold -4.5 misses 2
   session func_flat BC setup 186.2 hold 0.7 misses 0
   miss hold -4.5 {u_request.snoop_waits_fill[15]$_SDFF_PP0_/SI} func BC

On 2972a17 the global-route step added 170 hold cells (128 register
endpoints under 15 ps and 154 data-input endpoints under 11 ps on its
estimate), and the routed top came 58.9 ps short of setup at SS on the AHB
read-data registers of the east core tap. The closing stage met setup with
87 Vt swaps in one pass, at +7.8 ps of setup and +2.4 ps of hold (flat
+3.5 ps).

.. code-block:: text

   session func WC setup -58.9 hold 7.3 misses 30
   miss setup -58.9 {u_ahb.ahb_hrdata[10]$_SDFFE_PN0P_/D} func WC
   eco_close: pass 1, Vt swaps for setup, into .../closed_pass1
   session func WC setup 7.8 hold 7.3 misses 0
   session func_flat BC setup 173.7 hold 3.5 misses 0

The global-route step times the clock nets from their global routes, not
from the fitted model that the clock step balanced with. Whether that
difference caused the 170 cells was not traced.

4 Whole run of 2972a17
----------------------

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
2972a17. Its top came out as the validation build's, figure for figure
(the closing stage's timing lines are identical), so the result does not
depend on the thread count. The partitions rebuilt equal to release 1.0.2:
every final DEF and netlist of the slice and the tracker, in both
revisions, and their synthesized netlists have the md5 sums of the whole
run of 968f624 (the slice's intermediate ``5_1_grt.odb`` and ``5_route.odb``
differ, their ``6_final.def`` does not). The 1.0 GHz rounds of the top
touched 93 instances (0.95%, against 1.24% in release 1.0.2), with 4.10%
SLVT after them (3.24% at their start).

The run failed on the top's clock balance, as its own lines show:

.. code-block:: text

   FAIL  clock_report.cross_level.slow   u_tracker.port_registers 83.1 ps from the top's mean, window 52.1 ps
   FAIL  flat_timing.func.slow.setup     WNS -19.5 ps, TNS -512.7 ps, 35 endpoints failing
   OPEN  holdcells:cxp_top               1062 hold and delay cells, limit 300
   PASS  instances:all                   103387 = 9811 top + 4 x 21055 slice + 9356 tracker

The partition taps were balanced in one step, with a count of buffers from
18 ps a buffer, while a buffer ahead of a tap gave about 28 ps. The east
column and the tracker therefore overshot the west column by 30 and 53 ps
at SS. Release 1.0.2 had the same overshoot (626 to 669 ps), which its
single group of top taps absorbed. With half of the top's registers moved
ahead by the port taps, the top's mean fell by about 20 ps and left the
tracker's port registers outside the window.

5 Partition balance
-------------------

Commit 8b1086b balances the partition taps one buffer a pass, until each
is less than half a buffer short. On the same placement the partitions'
registers lie within 4.4 ps of each other (609.8 to 614.2 ps at SS), and
the top's registers within 34 ps of their mean. The top was built with it
from placement to sign-off on a build that held release 1.0.2's partitions.
Its clock step read:

.. code-block:: text

   [INFO FLW-0044] Partition registers at 612.3 ps (609.8 to 614.2) after 10 delay buffers.
   [INFO FLW-0085] Flat hold: 0 top endpoints under 10.0 ps, 0 delay cells; 818 endpoints inside partitions.
   [INFO FLW-0086] Shift hold: worst hold 8.8 ps, placement violations .
   [INFO FLW-0052] Hold at global route after the data inputs: 11.0 ps.

The closing stage met setup and hold in two passes (Vt swaps for the AHB
read-data registers, which the routed top missed by 47.0 ps at SS, then 4
delay cells for one scan hop), at +8.4 ps of setup, +7.8 ps of hold and
+3.8 ps of flat hold at FF. ``signoff run signoff/cxp_top.toml`` on that
closed top passed every check but the record, whose figures are release
1.0.2's until a whole run writes its own:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 119 s
   PASS  clocks       10 of 10 items passed, 264 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 1350.7, recorded as 1395.4 (within 27.9)
   SIGNOFF FAIL cxp_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +8.4 ps, hold +7.8 ps, clock pin slew 33.0 ps at TT,
9,476 placed cells, 1,350.7 um2 of cell area (1,395.4 in release 1.0.2)
and 5.033 mW of the top's own power at TT.

6 Before and after
------------------

The table below compares the closed 960 MHz top of release 1.0.2 (whole
run of 968f624) with the top of the whole run of 2972a17 and with the top
of commit 8b1086b built on the validation build. Power is sign-off's at TT
from the workload, the top's own part (``power_mw`` less the partitions'
128.010 mW, which all three add from the same partition runs). Two
sign-off runs of one database gave the same power to the last digit
(runs/top-baseline-1.0.2.rst section 5).

==================================  ===========  ===========  ===========
Figure                              1.0.2        2972a17      8b1086b
==================================  ===========  ===========  ===========
hold and delay cells                1,334        1,062        764
  flow repair and flat pass         1,224        1,062        760
  pads by name                      12           0            0
  closing stage                     98           0            4
own instances                       10,114       9,811        9,476
clock cells                         697          705          696
top's own power at TT (mW)          5.153        5.079        5.033
  hold and delay cells (mW)         0.390        0.262        0.217
  clock network (mW)                1.588        1.633        1.614
setup at SS (ps)                    +8.5         +7.8         +8.4
cell area (um2)                     1,395.4      1,380.6      1,350.7
hold at FF (ps)                     +12.5        +2.4         +7.8
flat hold at FF (ps)                +3.8         +3.5         +3.8
closing stage                       2 passes     1 pass       2 passes
largest legalization move (um)      95.0         4.1          4.5
==================================  ===========  ===========  ===========

Setup, hold, area and power are sign-off's, for 2972a17 from the sign-off
of the same top on the validation build. The recovery at 8b1086b
is 570 hold and delay cells (43%), 638 instances (6.3%) and 0.120 mW of the
top's own power (2.3%). The hold cells gave 0.173 mW, and the clock network
took 0.026 mW more than in release 1.0.2.

Cells that repair placed over a partition are now set off it before each
legalization, by up to 95.8 um for one global-route repeater in the middle
of a slice, so legalization itself moves no cell more than 4.5 um. The
largest moves of release 1.0.2 (16.5 um at placement, 33.2 um after its
setup repair, 95.0 um at global route) were legalization's own.

7 Findings
----------

The table below gives the state of each finding of the job.

====  ==========================================  ==========================================
No.   Finding                                     State
====  ==========================================  ==========================================
1     fabric input registers clocked late         open: port taps about 35 ps ahead of the
                                                  mean at SS leave 459 fabric input cells at
                                                  8b1086b (873 in 1.0.2); the window bounds
                                                  the advance (plan 13.1, TC-1, TC-2)
2     hold into the top mended after routing      fixed: flat pass at the clock step
                                                  (cxp_top_flat_hold.tcl); at 8b1086b it
                                                  finds no endpoint under 10 ps and the
                                                  closing stage adds no cell on a partition
                                                  output (73 in 1.0.2)
3     the flow's hold margin                      fixed: margins by path class from the
                                                  correlation (runs/top-timer-correlation.rst)
4     scan SI pads by chain number                fixed: shift-mode hold in a session of its
                                                  own, no pad by name; 155 scan SI cells at
                                                  8b1086b (118 in 1.0.2); most scan hops sit
                                                  inside the 15 ps margin
5     east tap early once routed                  fixed at the clock step: fitted clock model
                                                  (every tap within 2.8 ps at SS on release
                                                  1.0.2's routed top); the closing stage
                                                  still makes a setup pass on the AHB
                                                  read-data registers (47.0 ps at 8b1086b),
                                                  not traced
6     legalization move of 16.5 um                fixed: 4.5 um at most (section 6)
====  ==========================================  ==========================================

8 Not run or not met
--------------------

Release 1.1 is not made. The whole run of 8b1086b, the release runs and a
second whole run in another setting were not run. Commit 8b1086b was built
and signed off at the top only, at 960 MHz, on a build that held release
1.0.2's partitions, which the whole run of 2972a17 rebuilt equal. Its 1.0
GHz rounds, own checks, hand-off and reset sweep were not run. The targets
of at most 300 hold and delay cells and of a closing stage without a pass
are not met, and the hold cells that the global-route step adds (142 at
8b1086b) were not traced. The hand-off of the whole run of 2972a17 has the
top's LEF of release 1.0.2 in both revisions, and every partition file and
every SDC of it equal too, while the top's netlists differ. The hand-off of
8b1086b was not written.
