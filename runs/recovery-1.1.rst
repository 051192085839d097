Release 1.1: area and power recovery at the top
===============================================

1 Change
--------

Release 1.0.2 closed the 960 MHz top with 1,334 hold and delay cells in
10,114 own instances (runs/top-baseline-1.0.2.rst). Release 1.1 changes only
the top's clock step, its repair settings, its global-route hooks, the
legalization of its cells and the flat timing of the closing stages. The
RTL, the partitions and their 1.0 GHz rounds, the top's outline, keep-out,
pins, partition placement and power grid are those of release 1.0.2. The new structure and its derivation are in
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
global route times the tree's inner clock nets on     the global routes put the registers'
the fitted model                                      clock 14 to 49 ps late at FF, and the
                                                      AHB read-data paths lost their setup to
                                                      hold buffers (section 6)
the closing stages time flat at SS, swap Vt for       flat timing counts the inputs from the
flat setup misses and delay partition inputs for      die's register mean, and the whole run of
flat hold misses                                      bab8c61 failed it (section 9)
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

=========  =======  =========  ============  ======  =====  ====  =====  =====
Trial      Port     Followers  Margins       Model   Total  Fab.  SI     Other
           advance             reg/in/flat
=========  =======  =========  ============  ======  =====  ====  =====  =====
1.0.2      none     none       15            M5      1,223  --    --     --
a25        25 ps    none       15/15/15      M5      1,853  890   108    710
p60fn      60 ps    none       8/8/8         M5      1,054  256   19     738
p60f2      60 ps    2 cells    8/8/8         M5      529    310   20     151
p70f2      70 ps    2 cells    8/8/8         M5      343    254   19     38
p70f3      70 ps    3 cells    8/8/8         M5      710    540   21     87
c2         70 ps    2 cells    17/8/13       M5      971    249   527    108
c4         60 ps    2 cells    17/8/13       fit     1,355  551   512    148
c3         60 ps    2 cells    15/8/13       fit     948    551   111    142
c6         50 ps    2 cells    15/8/13       fit     857    468   126    130
54e58f2    50 ps    2 cells    15/7/10       fit     798    456   126    128
2972a17    50 ps    2 cells    15/7/10       M5/fit  892    365   144    244
=========  =======  =========  ============  ======  =====  ====  =====  =====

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
the whole run. Commits bab8c61 and 5c64c3f change only global route and the
closing stage, so they were built from the clock step database of 8b1086b
(sections 6 and 9). The table below gives what each reached.

=========  ==========  ==========  =========  ===================================  ==========
Commit     Clock step  Routed      Closed     Closing stage                        Hold cells
           cells       (sign-off)             (first timing, SS setup, FF hold)
=========  ==========  ==========  =========  ===================================  ==========
54e58f2    798         835         844        +4.8 ps, -4.5 ps; one hold pass      844
2972a17    892         1,062       1,062      -58.9 ps, +2.4 ps; one Vt swap pass  1,062
bab8c61    618         684         744        +7.9 ps, -12.3 ps; one hold pass     744
5c64c3f    618         684         747        +7.9 ps, -12.3 ps; flat setup -10.4  747
                                              ps; a Vt swap and a hold pass
=========  ==========  ==========  =========  ===================================  ==========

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

6 Global route
--------------

6.1 The setup pass of the closing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 8b1086b the routed top reached the closing stage 47.0 ps short of
setup at SS on the AHB read-data registers (``u_ahb.ahb_hrdata[*]``), which
the flow's own final report showed too (-45.1 ps). The worst path runs from
``ahb_haddr[2]`` through the read-select logic (``_09314_`` to ``_09324_``)
and the read-data multiplexer. It carried five hold buffers: ``hold2053``
from the clock step and ``hold2778``, ``hold2779``, ``hold2798`` and
``hold2802`` from the global-route step's pass for the data inputs, about
120 ps at SS together. The registers capture a function of the address in
the address phase, and the select logic lies on both their shortest and
their longest paths, so a hold buffer there costs setup on every path.

On the routed top, sign-off's timing at FF gives the AHB address inputs 30.7
to 51.1 ps of hold slack, where the data inputs' margin at global route is
11 ps. Global route itself, before its pass for the data inputs, read the
same inputs at -17.0 ps (``ahb_haddr[2]`` to ``u_ahb.ahb_hrdata[0]``). The
difference is in the clock. On the minimum path from ``ahb_haddr[7]`` to
``u_ahb.ahb_hrdata[15]`` at FF:

==================================  ================  ============
                                    Global route      Routed
==================================  ================  ============
hub to the east tap's output        48.2 ps           28.6 ps
capture clock at the register       407.6 ps          366.8 ps
reference register of the input     333.4 ps          309.2 ps
hold slack of the path              16.7 ps           31.4 ps
==================================  ================  ============

The global-route estimate reads the clock nets from their global routes,
while the clock step had balanced the taps on the fitted model
(runs/top-clock-model.rst). The timer correlation of release 1.0.2 had
shown the global-route estimate optimistic on hold by at most 7.5 ps on the
data inputs near the margin, on that release's clock structure. On the
structure of release 1.1 it is pessimistic on the east register groups, so
its pass for the data inputs put three or four buffers on each AHB address
path.

6.2 Trials
~~~~~~~~~~

Each trial ran the global-route step of the top on the clock step's database
of commit 8b1086b (the validation build with release 1.0.2's partitions),
with probes of the AHB paths before and after the pass for the data inputs.

=====  ==========================================  ===========  ===========  ============
Trial  Change                                      Hold cells   AHB input    hrdata setup
                                                   (register +  hold before  at global
                                                   data input)  the pass     route
=====  ==========================================  ===========  ===========  ============
grtA   none (control, equal to the validation      24 + 75      -17.0 ps     -33.6 ps
       build's step)
grtB   the data inputs' pass with the setup        24 + 103     -17.0 ps     -27.7 ps
       margin of 27 ps
grtC   the fitted clock model on the tree's        16 + 50      +7.3 ps      +11.3 ps
       inner nets, global routes on the rest
=====  ==========================================  ===========  ===========  ============

The setup margin in the hold pass (grtB) moved the buffers and added 28, and
left the read-data paths short. The model (grtC) removes the cause: the
registers' clock at global route moves to within a few ps of the routed
top, so the data inputs need fewer cells and the read-data paths keep their
setup. grtC was routed and timed by the closing stage:

.. code-block:: text

   session func WC setup 7.9 hold -12.3 misses 1
   session func BC setup 206.2 hold -6.2 misses 2
   session shift WC setup 3783.6 hold -12.3 misses 14
   session shift BC setup 3968.8 hold -6.2 misses 3
   session func_flat BC setup 201.1 hold -6.4 misses 2
   session shift_flat BC setup 3963.7 hold -6.4 misses 3

Setup at SS is met without a pass (-47.0 ps at 8b1086b). Hold leaves 57
endpoints under the closing stage's 5 ps margin: 50 scan-enable pins of the
AHB unit's counters in the shift mode at SS (-1.9 to +4.4 ps), four scan
hops and three counter bits, among them ``u_request.credit_one[0]`` behind
``scan_in[37]`` at -12.3 ps. One hold pass of 60 delay cells met them:

.. code-block:: text

   eco_close: pass 1, delay cells for hold, into .../closed_pass1
   session func WC setup 6.0 hold 10.9 misses 0
   session func BC setup 206.1 hold 5.9 misses 0
   session shift WC setup 3784.1 hold 1.0 misses 0
   session shift BC setup 3968.7 hold 1.9 misses 0
   session func_flat BC setup 201.0 hold 0.3 misses 0
   session shift_flat BC setup 3963.6 hold 0.3 misses 0
   verdict met

``make check-targets``' count of the closed top is 744 hold and delay cells
(684 from the flow, 60 from the closing stage), against 764 at 8b1086b.
The flat hold of +0.3 ps at FF is inside the tracker, at
``u_tracker/u_link_state.link_active``, behind ``lnk_link_up``: the closing
stage mends only the top's own endpoints, and this input's path lies in
the tracker after the top's input buffer. At 8b1086b the global-route
step's over-repair of the data inputs had left it +3.8 ps. The 1.0 GHz
rounds on this closed top (``make eco-cxp_top`` on the validation build)
started at -21.3 ps and met setup with 79 Vt swaps in round 1 (0.84% of
the instances touched, 2.92% SLVT), with flat hold +0.3 ps at FF at the
same endpoint.

6.3 Correlation of the two estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both estimates of the global-route step were compared with sign-off's
timing of grtC's routed top, endpoint by endpoint, as in
runs/top-timer-correlation.rst (functional mode, a difference is the
flow's slack minus sign-off's). The clock rows give each register's clock
arrival, estimate minus routed.

======================================  =================  =================
Figure                                  Global routes      Clock model on
                                                           the inner nets
======================================  =================  =================
clock at FF, least to most              +13.7 to +48.7 ps  -16.0 to +3.8 ps
clock at FF, median                     +18.4 ps           -0.6 ps
clock at SS, least to most              +26.1 to +73.8 ps  -21.2 to +12.8 ps
clock at SS, median                     +35.3 ps           +4.5 ps
hold, register paths near the margin    17.7 ps            15.3 ps
hold, data inputs near the margin       5.8 ps             7.7 ps
hold, scan shift near the margin        26.9 ps            28.6 ps
setup, data inputs near the margin      21.3 ps            15.5 ps
endpoints under 15 ps of hold           301                70
  (sign-off: 116)
======================================  =================  =================

The model removes the common offset of the clock and halves its spread,
while the worst near-margin differences on hold stay about as they were:
the leaf nets keep their global-route estimate, and some leaf groups come
out up to 21 ps later at SS than estimated. By the margin rule of plan
section 13.1 (worst difference plus 2.8 ps) the register paths would need
18 ps at global route, with either estimate, against the 15 ps that the
flow keeps. About 1,500 endpoints lie between 15 and 23 ps at global route,
most of them scan hops, so the margin was not raised; the closing stage
mends the endpoints that it leaves, with sign-off's extraction. This is
listed open (design review CL-10).

7 Whole run of bab8c61
----------------------

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
bab8c61 (8b1086b with the clock model at global route). It signed off all
six configurations and passed every own check but the flat timing check
of both revisions (section 9):

.. code-block:: text

   PASS  top_close  (756 s)
   PASS  eco_top  (535 s)
   FAIL  flat_sta  (470 s), see build/signoff/all/flat_sta.log
   PASS  clock_report  (194 s)
   PASS  check_targets  (33 s)
   PASS  reset_sweep  (724 s)
   FAIL  flat_sta_1ghz  (483 s), see build/signoff/all/flat_sta_1ghz.log
   PASS  reset_sweep_1ghz  (578 s)
   PASS  reset_sweep_rtl  (158 s)
   SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The other own checks (scan shift, four-state reset, targets, floorplan,
clock report, of both revisions) passed as well; ``check-targets`` ended
OPEN on its pending hold-cell row alone. The run renewed
``runs/signoff.csv`` in its clone; that file is not taken into the
repository, since the candidate is not released, and it keeps release
1.0.2's figures.

The partitions rebuilt equal to release 1.0.2, and the top's clock step
and closing stage read as the validation runs of sections 5 and 6:

.. code-block:: text

   [INFO FLW-0044] Partition registers at 612.3 ps (609.8 to 614.2) after 10 delay buffers.
   [INFO FLW-0085] Flat hold: 0 top endpoints under 10.0 ps, 0 delay cells; 818 endpoints inside partitions.
   [INFO FLW-0096] Clock wire model on 447 inner clock nets at global route.
   [INFO FLW-0052] Hold at global route after the data inputs: 10.6 ps.
   session func WC setup 7.9 hold -12.3 misses 1
   eco_close: pass 1, delay cells for hold, into .../closed_pass1
   session func WC setup 6.0 hold 10.9 misses 0
   session func_flat BC setup 201.0 hold 0.3 misses 0
   verdict met

The md5 sums of every level's final DEF and netlist of both revisions
(``build/signoff/all/digest.txt``) are below. The partitions' six pairs
equal those of release 1.0.2 (whole run of 968f624).

.. code-block:: text

   6f96786437270fea21c9c2322e64cf2c  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.def
   a01d5336c9e01df0fc196f978229953a  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.v
   f550b5efb7d97a5506e7d00c5bb54d9c  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.def
   37a2a88ddc0a9ad71d6ed9ce0cb6995b  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.v
   45eabea997cc8cfb0ef61b8f1a506195  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.def
   8c5fae3520917c92888e336134422971  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.v
   e93f562d73c8c35e120a23d3fb162a32  build/eco/cxp_slice/final/6_final.def
   7837d79446c0074bd0599ed384818f43  build/eco/cxp_slice/final/6_final.v
   24c741d0770fbb49bdc671a747551c82  build/eco/cxp_tracker/final/6_final.def
   539165b1e15fa06e8163fb1b05b70e5f  build/eco/cxp_tracker/final/6_final.v
   cd18cc6918bc93daf51edeb84f6e8915  build/eco/cxp_top_1ghz/final/6_final.def
   7019d6cafccc0d29daa6918b531ecc14  build/eco/cxp_top_1ghz/final/6_final.v

The 1.0 GHz rounds of the top started at -21.3 ps of setup and met it
with 79 Vt swaps in round 1 (0.84% of the instances touched, against 1.24%
in release 1.0.2; SLVT 2.08% to 2.92%); round 2 had nothing to do and the
closing stage made no pass. Sign-off's port skew of the 960 MHz top is
51.7 ps against the window of 52.1 ps, and its worst hold is +0.6 ps (shift
mode at TT).

The hand-off of both revisions was compared file by file with release
1.0.2's: the top's LEF, every partition's LEF, netlist, Liberty views and
SDCs and the top's SDCs are equal byte for byte, the partitions' GDS files
equal by ``strmcmp``, and their SPEF files but for the date line. The top's
netlist, GDS, SPEF and Liberty views differ (``doc/integration.rst``
section 12).

8 Second whole run in another setting
-------------------------------------

``make layout THREADS=7``, the whole run up to the hand-off without
sign-off, ran from a second clone of commit bab8c61 at
``/work/rebuild-second-setting/chaldene-cxp`` (a path of another length),
with an empty ``HOME``, ``TZ=Pacific/Auckland``, ``LC_ALL=C`` and two extra
environment variables, one of them 300 characters long, while the whole run
of section 7 was in its sign-off. All 11 steps passed. Every final DEF and
netlist of both revisions has the md5 sum of section 7. Of the stage
databases in the digest, the slice's ``5_1_grt.odb`` and ``5_route.odb``
and the top's ``5_1_grt.odb`` differ, as the slice's did between release
1.0.2 and the whole run of 2972a17, while every DEF written from them is
equal.

9 Flat timing in the closing stage
----------------------------------

9.1 The flat check of the whole run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` failed in both revisions of the whole run of bab8c61,
on setup at SS only:

.. code-block:: text

   func   SS     extracted  propagated       -9.8      -32.2      5      20.3      0.0     0
   -9.8 setup func  SS   fab_snp_req_valid to u_request.g_snoop_slot[0].u_gate.u_icg/ENA
   -6.6 setup func  SS   fab_snp_req_valid to u_request.g_snoop_slot[1].u_gate.u_icg/ENA
   (1.0 GHz) -4.9 setup func  SS   ahb_haddr[2] to u_ahb.ahb_hrdata[10]$_SDFFE_PN0P_/D
   (1.0 GHz) -4.4 setup func  SS   fab_fill_valid to u_request.g_fill_slot[3].u_gate.u_icg/ENA

A flat session counts the port budgets from the mean clock arrival of
every register of the die, and most of them are the partitions' registers,
which lie about 20 ps after the top's own mean since the port taps moved
half of the top's registers ahead (plan section 13.1, design review TC-5).
The inputs therefore arrive later in flat timing than in the top's own
sessions and in sign-off's, which read the top through the partitions'
views. The slots' clock gates sit on the port taps, ahead of the mean, and
their enable paths from ``fab_snp_req_valid`` and ``fab_fill_valid`` had
24 to 28 ps of setup in the top's own timing and -10.4 to -2.0 ps flat. The
closing stage timed flat only at FF and for hold, so nothing in the flow
saw them. Release 1.0.2, with one group of taps, had +22.3 ps flat.

The flat hold of +0.3 ps at FF (section 7) is the tracker's
``u_link_state.link_active`` behind ``lnk_link_up``, whose path enters the
tracker after the top's input buffer ``input250``; the closing stage mended
only the top's own endpoints.

9.2 The change
~~~~~~~~~~~~~~

Commit 5c64c3f adds flat sessions at SS to the closing stages of both
revisions (``scripts/eco_close.sh``, ``eco/common/flat_timing.tcl``). A
flat setup miss gets Vt swaps on its worst path in the setup pass, from
the endpoint back, until the top's own slack there has risen by what flat
timing lacks plus the pass's 8 ps margin (``eco_flat_setup_swaps`` in
``eco/common/setup_swaps.tcl``). A flat miss inside a partition whose path
comes from the top is written also at the partition's input pin where the
path enters, and the hold pass puts its delay cells there, beside the
top's driver (``hold_fix.tcl``). The clock step's flat pass does not use
the input pins and is unchanged. ``tests/test_eco_timing.py`` covers the
new sessions, and its new cases fail with the summary script of bab8c61.
A first version walked past a path's startpoint into the launch clock and
planned a delay cell on each slice's clock pin; it was stopped before
routing, and the walk now ends at the startpoint.

9.3 Validation on the routed top of bab8c61
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing stage of commit 5c64c3f ran on the routed top of the
global-route trial grtC (section 6.2), whose closing-stage timing equals
that of the whole run of bab8c61 line for line:

.. code-block:: text

   session func_flat WC setup -10.4 hold 1.6 misses 6
   eco_close: pass 1, Vt swaps for setup, into .../closed_pass1
   ECO flat setup u_request.g_snoop_slot[0].u_gate.u_icg/ENA: flat -10.4 ps, here 24.1 to 45.0 ps (target 42.5)
   ECO flat setup: 6 endpoints, 11 Vt swaps
   session func WC setup 20.3 hold -12.3 misses 1
   session func_flat WC setup 2.7 hold 1.6 misses 0
   eco_close: pass 2, delay cells for hold, into .../closed_pass2
   ECO hold: 60 endpoints under 5.0 ps, 63 delay cells

10 Before and after
-------------------

The table below compares the closed top of release 1.0.2 (whole run of
968f624) with the top of commit 8b1086b on the validation build (960 MHz
only) and with the top of the whole run of bab8c61, in both revisions.
Power is sign-off's at TT from the workload, the top's own part
(``power_mw`` less the partitions' own sign-off runs, 128.010 mW at
960 MHz and 131.107 mW at 1.0 GHz, which every column adds from the same
partition databases). Two sign-off runs of one database gave the same
power to the last digit (runs/top-baseline-1.0.2.rst section 5).

==================================  ===========  ===========  ===========
Figure, 960 MHz                     1.0.2        8b1086b      bab8c61
==================================  ===========  ===========  ===========
hold and delay cells                1,334        764          744
  flow repair and flat pass         1,224        760          684
  pads by name                      12           0            0
  closing stage                     98           4            60
own instances                       10,114       9,476        9,459
cell area (um2)                     1,395.4      1,350.7      1,349.2
top's own power at TT (mW)          5.153        5.033        5.017
  clock network (mW)                1.588        1.614        1.614
setup at SS (ps)                    +8.5         +8.4         +6.0
hold, worst of modes and corners    +12.5        +7.8         +0.6
flat hold at FF (ps)                +3.8         +3.8         +0.3
flat setup at SS (ps)               +22.3        not run      -9.8
closing stage                       2 passes     2 passes     1 hold pass
largest legalization move (um)      95.0         4.5          4.5
==================================  ===========  ===========  ===========

==================================  ===========  ===========
Figure, 1.0 GHz                     1.0.2        bab8c61
==================================  ===========  ===========
instances touched by the rounds     1.24%        0.84%
SLVT after the rounds               3.02%        2.92%
own instances                       10,114       9,459
cell area (um2)                     1,395.5      1,349.2
top's own power at TT (mW)          5.372        5.230
setup at SS (ps)                    +8.2         +10.3
flat hold at FF (ps)                +2.8         +0.3
flat setup at SS (ps)               +9.1         -4.9
==================================  ===========  ===========

The recovery of the whole run of bab8c61 is 590 hold and delay cells
(44%), 655 own instances (6.5%) and 46.2 um2 of cell area (3.3%), and
0.136 mW of the top's own power at 960 MHz (2.6%) and 0.142 mW at 1.0 GHz
(2.6%). Setup at SS of the 960 MHz top is 2.5 ps under release 1.0.2's, and
the partitions are release 1.0.2's. The candidate loses margin elsewhere:
flat setup at SS fails in both revisions, flat hold at FF is +0.3 ps, and
sign-off's port skew at the top stands at 51.7 of 52.1 ps.

11 Findings
-----------

The table below gives the state of each finding of the job.

====  ==========================================  ==========================================
No.   Finding                                     State
====  ==========================================  ==========================================
1     fabric input registers clocked late         open: port taps about 35 ps ahead of the
                                                  mean at SS leave 449 fabric input cells in
                                                  the whole run of bab8c61 (873 in 1.0.2);
                                                  the 5% window bounds the advance (plan
                                                  13.1, TC-1, TC-2), and the port skew
                                                  stands at 51.7 of 52.1 ps
2     hold into the top mended after routing      fixed: flat pass at the clock step
                                                  (cxp_top_flat_hold.tcl); in the whole run
                                                  of bab8c61 it found no endpoint under
                                                  10 ps and the closing stage put no cell on
                                                  a partition output (73 in 1.0.2)
3     the flow's hold margin                      fixed at the clock step: margins by path
                                                  class from the correlation
                                                  (runs/top-timer-correlation.rst); open at
                                                  global route, where the rule asks 18 ps
                                                  on register paths and the flow keeps 15 ps
                                                  (section 6.3, CL-10)
4     scan SI pads by chain number                fixed: shift-mode hold in a session of its
                                                  own, no pad by name; 156 scan SI cells in
                                                  the whole run of bab8c61 (118 in 1.0.2)
5     east tap early once routed                  fixed: fitted clock model at the clock
                                                  step and at global route (commit bab8c61);
                                                  every tap was within 2.8 ps at SS
                                                  (runs/top-clock-model.rst), and the
                                                  closing stage of bab8c61's whole run made
                                                  no setup pass (47.0 ps short at 8b1086b);
                                                  with commit 5c64c3f it makes one for flat
                                                  setup (section 9)
6     legalization move of 16.5 um                fixed: 4.5 um at most
====  ==========================================  ==========================================

12 Not run or not met
---------------------

Release 1.1 is not made. The whole run of bab8c61 signed off all six
configurations, but its own flat timing check failed in both revisions,
and the release asks every own check to pass. ``signoff run --release``
was not run on it, and no tag was made. Release 1.0.2 stays the release.

Commit 5c64c3f adds flat timing at SS to the closing stages and mends
those misses. It was validated at 960 MHz on the routed top of the global-
route trial (section 9.3): flat setup at SS +3.0 ps, flat hold at FF
+3.8 ps in the functional mode and +1.8 ps in the shift mode (the scan
enables of the AHB unit's counters, which its hold pass's own cells moved
after the pass had planned them), 747 hold and delay cells. Its 1.0 GHz
closing stage, its own checks and its sign-off were not run there.

A whole run of commit 5c64c3f (``make signoff RECORD=1 THREADS=7``, clean
clone) rebuilt the partitions equal again and closed the 960 MHz top as the
validation did (747 hold and delay cells, the same timing lines). Its own
checks of the 960 MHz revision passed, the flat check among them:

.. code-block:: text

   func   SS     extracted  propagated        3.0        0.0      0      20.3      0.0     0
   func   FF     extracted  propagated      201.1        0.0      0       3.8      0.0     0
   shift  FF     extracted  propagated     3963.7        0.0      0       1.8      0.0     0
   PASS  flat_sta  (368 s)
   PASS  clock_report  (150 s)

Its 1.0 GHz closing stage failed, and with it the 1.0 GHz top, the
hand-off and every later step of that revision:

.. code-block:: text

   session func_flat WC setup -4.7 hold 20.3 misses 10
   ECO flat setup: 10 endpoints, 17 Vt swaps
   session func_flat WC setup -0.9 hold 20.3 misses 2
   ECO flat setup u_request.g_fill_slot[3].u_gate.u_icg/ENA: flat -0.9 ps, here 15.0 to 15.0 ps (target 23.9)
   eco_close: no Vt swap is left for the setup misses of .../final_pass1

The swaps follow the worst path to the endpoint in the top's own timing.
For the two fill slots' clock gates that path starts at another register
than the flat miss, which starts at ``fab_fill_valid``, and has no cell
left to swap, so the pass found nothing to do. The flat sessions must name
each miss's startpoint and the swaps follow that path; this is not done.

Targets of the job that are not met: at most 300 hold and delay cells
(744; pending in ``signoff/pending`` with its cause), a closing stage
without a pass (one hold pass of 60 cells in the whole run of bab8c61),
and flat hold at FF of at least +3.0 ps in both modes (+0.3 ps in the
whole run of bab8c61; +1.8 ps in the shift mode in the whole run of
5c64c3f). The global-route margin on register paths stays under the rule
of plan section 13.1 (CL-10).

13 Flat setup swaps along the miss's own path
---------------------------------------------

13.1 The change
~~~~~~~~~~~~~~~

Commit bb558ae makes three changes to the closing stages of both tops.
Flat timing at SS writes, with each setup miss, where its path starts in
the top's terms: ``from`` a port or a register clock pin of the top, or
``through`` the partition output pin where a path that starts inside a
partition leaves it (``top_start`` in ``eco/common/flat_timing.tcl``). The
setup pass swaps the cells of that path, found in the top's own session by
``find_timing_paths -from`` (or ``-through``) and ``-to``, and judges the
same path after each swap (``eco_flat_setup_swaps`` in
``eco/common/setup_swaps.tcl``). Where the path's cells are all SLVT and
the endpoint is a clock gate's enable, the clock gate goes to SLVT last:
ICGx1's enable setup at SS is about 47 ps in SLVT against 69 ps in RVT at
the slews of these paths (the kit's SS Liberty). Third, a flat hold line at
FF under ``ECO_FLAT_HOLD_TARGET`` (3.0 ps, set in ``mk/eco.mk`` for both
tops) at a pin that the top can delay is a miss (``hold_target`` in the
stage's summary), so that the stage makes a hold pass rather than stopping
at zero. ``tests/test_eco_timing.py`` has seven new cases; the three that
need the target fail with the summary script of 5c64c3f.

13.2 Validation on the 1.0 GHz top of the whole run of 5c64c3f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing stage of commit bb558ae ran on the first pass of that run's
1.0 GHz closing stage (``final_pass1``, where it had stopped), in the
run's own checkout and build, with the command that ``make`` gives for the
stage (4 threads). The path to the first fill slot's clock gate was all
SLVT with two of the flow's hold buffers on it (``hold2627``,
``hold2472``), so the clock gates took the swap:

.. code-block:: text

   session func_flat WC setup -0.9 hold 20.3 misses 2
   session shift_flat BC setup 3967.8 hold 1.8 misses 8
   eco_close: pass 1, Vt swaps for setup
   ECO flat setup from fab_fill_valid to u_request.g_fill_slot[3].u_gate.u_icg/ENA: flat -0.9 ps, here 15.0 to 45.5 ps (target 23.9), 1 swaps
   ECO flat setup: 2 endpoints, 2 Vt swaps
   session func_flat WC setup -2.1 hold 20.3 misses 5
   eco_close: pass 2, Vt swaps for setup
   ECO flat setup from ahb_haddr[2] to u_ahb.ahb_hrdata[3]$_SDFFE_PN0P_/D: flat -2.1 ps, here 17.4 to 39.3 ps (target 27.6), 3 swaps
   ECO flat setup: 5 endpoints, 11 Vt swaps
   session func_flat WC setup 1.2 hold 20.3 misses 0
   session shift_flat BC setup 3972.4 hold 2.7 misses 6
   eco_close: pass 3, delay cells for hold
   ECO hold: 9 endpoints under 5.0 ps, 9 delay cells
   session func WC setup 10.2 hold 10.2 misses 0
   session shift WC setup 3802.1 hold 5.9 misses 0
   session func_flat BC setup 191.1 hold 3.8 misses 0
   session shift_flat BC setup 3972.4 hold 3.8 misses 0
   session func_flat WC setup 1.2 hold 20.3 misses 0
   verdict met

The first pass moved other flat slacks by 1 to 2 ps (four AHB read-data
paths and the first fill slot fell under zero), which the second pass
mended along their own paths. A swap gains 10 to 30 ps in the top's own
timing but much less flat: the flat sessions and the top's own take their
input budgets from different reference registers, and a swap on the clock
gates moves the gated registers' arrivals and with them the references.
The nine delay cells went on the scan enables of the AHB unit's counters
(shift mode), which the target made a miss at +1.7 to +2.2 ps. The stage's
sign-off and own checks were not run on this database; the whole run of
the commit (section 14) judges them.

14 Whole run of bb558ae
-----------------------

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
bb558ae. The partitions' final DEFs and netlists of both revisions came
out with the md5 sums of release 1.0.2 (section 7). The 960 MHz closing
stage met in three passes, with one fill slot's clock gate taken to SLVT:

.. code-block:: text

   session func_flat WC setup -10.4 hold 1.6 misses 6
   eco_close: pass 1, Vt swaps for setup            (13 swaps, one of them a clock gate)
   session func_flat WC setup 1.9 hold 0.7 misses 0
   eco_close: pass 2, delay cells for hold          ECO hold: 62 endpoints under 5.0 ps, 65 delay cells
   session shift_flat BC setup 3963.4 hold 1.4 misses 8
   eco_close: pass 3, delay cells for hold          ECO hold: 10 endpoints under 5.0 ps, 10 delay cells
   session func_flat BC setup 200.8 hold 3.8 misses 0
   session shift_flat BC setup 3963.4 hold 3.8 misses 0
   session func_flat WC setup 2.2 hold 20.3 misses 0
   verdict met

The closed top holds 759 hold and delay cells (684 from the flow's repair,
75 from the closing stage), counted by the target check's script on the
closed database. The 1.0 GHz closing stage met in one pass of 37 Vt swaps,
four of them clock gates (flat setup at SS +0.9 ps, flat hold at FF
+3.8 ps in both modes). The hand-off and the digest passed. Then the scan
chain trace failed on the 960 MHz top:

.. code-block:: text

   ValueError: cxp_top: u_request.g_fill_slot[2].u_gate.u_icg is a ICGx1_ASAP7_75t_SL, which has no model
   FAIL  scan_sim  (246 s)
   FAIL  xcheck  (53 s)

The project's simulation models held the clock gate in RVT only
(``sim/ICGx1_ASAP7_75t_R.v``), so the scan shift simulation, the
X-propagation check and the gate-level reset runs could not build. Commit
ffb7128 adds the SLVT and LVT models, with the same function. On this
run's databases, in a checkout of ffb7128, ``make scan-sim STAGE=6_final``
then passed every chain of every level (``SCAN-SIM PASS``), and
``make xcheck STAGE=6_final`` passed (``XCHECK PASS``). The run was
stopped there, with its sign-off runs not started, since a release needs
one run that passes at one commit; the whole run of ffb7128 follows.

15 Whole run of ffb7128 (release 1.1)
-------------------------------------

15.1 The run
~~~~~~~~~~~~

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
ffb7128, which differs from bb558ae only in the clock gate's simulation
models (section 14). Every final DEF and netlist of its digest equals the
whole run of bb558ae, and the partitions' final DEFs and netlists of both
revisions equal release 1.0.2's:

.. code-block:: text

   6f96786437270fea21c9c2322e64cf2c  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.def
   a01d5336c9e01df0fc196f978229953a  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.v
   f550b5efb7d97a5506e7d00c5bb54d9c  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.def
   37a2a88ddc0a9ad71d6ed9ce0cb6995b  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.v
   d709feaeec785e4b113c5130ca307ac1  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.def
   99afb59887240496410b2aa2595f9bbb  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.v
   e93f562d73c8c35e120a23d3fb162a32  build/eco/cxp_slice/final/6_final.def
   7837d79446c0074bd0599ed384818f43  build/eco/cxp_slice/final/6_final.v
   24c741d0770fbb49bdc671a747551c82  build/eco/cxp_tracker/final/6_final.def
   539165b1e15fa06e8163fb1b05b70e5f  build/eco/cxp_tracker/final/6_final.v
   58254391da9dc044950a7b13a264af16  build/eco/cxp_top_1ghz/final/6_final.def
   415e91dd28d9f9aa40eb930e49c4e400  build/eco/cxp_top_1ghz/final/6_final.v

The closing stages made the passes of section 14: at 960 MHz 13 Vt swaps
(one of them the clock gate of fill slot 2), 65 and then 10 delay cells;
at 1.0 GHz one pass of 37 Vt swaps, four of them the clock gates of snoop
slots 1 to 3 and fill slot 3. The own checks, from the run's summary:

.. code-block:: text

   PASS  scan_sim  (345 s)
   PASS  xcheck  (54 s)
   PASS  flat_sta  (521 s)
   PASS  clock_report  (263 s)
   PASS  check_targets  (35 s)
   PASS  check_floorplan  (49 s)
   PASS  reset_sweep  (1119 s)
   PASS  flat_sta_1ghz  (852 s)
   PASS  clock_report_1ghz  (202 s)
   PASS  xcheck_1ghz  (63 s)
   PASS  check_targets_1ghz  (56 s)
   PASS  reset_sweep_1ghz  (637 s)
   PASS  reset_sweep_rtl  (167 s)

``check_targets`` passes with the hold-cell item open on its pending row
(759 hold and delay cells against 300). Flat timing:

.. code-block:: text

   960 MHz  func   SS  setup     2.2   hold  20.3
            func   FF  setup   200.8   hold   3.8
            shift  SS  setup  3764.8   hold  19.0
            shift  FF  setup  3963.4   hold   3.8
   1.0 GHz  func   SS  setup     0.9   hold  20.3
            func   FF  setup   191.4   hold   3.8
            shift  SS  setup  3782.2   hold  18.9
            shift  FF  setup  3972.7   hold   3.8

The clock report puts the tracker's port registers 46.7 ps from the top's
mean at SS at 960 MHz (window 52.1 ps) and 49.3 ps at 1.0 GHz (window
50.0 ps). The 1.0 GHz rounds of the top touched 103 instances (1.09%) and
left 313 SLVT cells (3.30%).

15.2 Second layout run in another setting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout THREADS=7`` of ffb7128 ran from a second clone at another
path, with an empty HOME, the time zone Pacific/Auckland, LC_ALL=C and
extra environment variables, beside the whole run and at a lower
scheduling priority. All 31 md5 sums of its digest (every level's final
DEF and netlist of both revisions and every intermediate database) equal
the whole run's.
