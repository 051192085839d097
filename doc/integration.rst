Chaldene-CXP integration notes
==============================

1 Design
--------

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of the I/O die. One block is placed per compute chiplet,
between the home agents and the link layer. It keeps shadow tags of the lines
that the chiplet may hold, answers a snoop that misses them at the fabric port
and forwards a snoop that hits over the link. The block ``cxp_top`` is a hard
macro in ASAP7 of 251.262 x 359.64 um with a 40 x 40 um keep-out in its
northeast corner. It contains four copies of the tag slice ``cxp_slice``, the
link tracker ``cxp_tracker`` and 18 SRAM macros. Ports, messages and registers
are given in the interface specification.

The block is delivered in two revisions, for a 960 MHz and a 1.0 GHz clock.
The 1.0 GHz revision is the 960 MHz layout after timing ECO rounds (section
10). The figures of this note come from the whole run of commit 47ad5f1,
release 1.0.1, unless a table names another run (section 2.2). Release
1.0.2 changes the testbench and simulation-only checks, and nothing for
chip integration: in the first of its two whole runs of commit 968f624
the LEF, Liberty, netlist and SDC files of the hand-off have the md5 sums of
release 1.0.1, and the SPEF and GDS files too but for their time stamps;
every final DEF and netlist of both runs has the md5 sum of release 1.0.1. The open items are listed in section 11.
The SRAM macros have typical views only, so every timing, power and IR-drop
figure that passes through them is an estimate.

2 Hand-off views
----------------

2.1 Files and sources
~~~~~~~~~~~~~~~~~~~~~

``make handoff VIEW_STAGE=6_final`` writes one folder per revision and level,
``build/handoff/960/<level>/`` and ``build/handoff/1ghz/<level>/``. The chip
team needs only the ``cxp_top`` folders, and the partition folders serve a
rerun of the top. The table below lists the files of one folder.

=====================================  ==============================================
File                                   Content and source
=====================================  ==============================================
``<level>.gds``, ``<level>.v``         layout and netlist of the routed database,
                                       the flow's at 960 MHz (the closed top for
                                       ``cxp_top``) and the last ECO round's at
                                       1.0 GHz
``<level>.lef``                        abstract written from the same database. The
                                       1.0 GHz partitions keep the 960 MHz LEF,
                                       which equals the ECO database's byte for byte.
``<level>_{slow,typical,fast}.lib``    timing models at SS (0.63 V, 100 C), TT, FF
``<level>_{SS,FF}.spef``               sign-off's extraction of the same database
``<level>_func.sdc``                   mode ``func`` (``<level>_1ghz_func.sdc``)
``<level>_shift.sdc``                  mode ``shift``, the same in both revisions
=====================================  ==============================================

Each Liberty model is written in its own session with only its corner's cell
libraries loaded, so that the fast model keeps the fast clock-to-output
delays. A model holds one arc for each output, with the latest
clock-to-output at its corner, because ``write_timing_model`` writes no
earliest arc. Hold from the block into the chip is therefore optimistic when
timed with the fast model, and must be judged with the netlist and SPEF
(section 11). The partition models read the flow's own extraction (960 MHz) or one
made in the session with the platform's rules (1.0 GHz). The top's models read
sign-off's SS extraction and time the partitions through their models.
``make eco-extract-final`` must run before ``make handoff-1ghz``, because the
copy and the top's models read its SPEF files. ``make signoff`` runs them in
that order.

The ASAP7 platform has one set of extraction rules, so the SS and FF files of
a level are identical. The SRAM cells ``fakeram_256x128`` and
``fakeregfile_128x64`` are empty in every GDS, and the chip team must merge
the memory layouts in their place. The SDC files source
``/opt/signoff/sdc.tcl`` and reference the port delays with
``at_mean_arrival``, which picks the register clock pin nearest the mean
arrival. A chip STA without the sign-off command must replace that call with
the equivalent ``-reference_pin``.

2.2 Runs
~~~~~~~~

Every figure in this note names one of the runs in the table below.

=====================  =======================================================
Run                    What was run
=====================  =======================================================
whole run              ``make signoff RECORD=1`` from a clean clone of commit
                       ebf68ec, every level from RTL to sign-off
closed top             ``make top-close`` on the whole run's routed top at
                       commit ce3f8e2, then the top's sign-off and own checks
slice ECO round 1      ``make eco-cxp_slice`` and its sign-off at 1000 ps
tracker ECO round 2    tracker rounds 1 and 2, sign-off of round 2 at 1000 ps
top ECO round 1        ``make eco-cxp_top`` and its recorded sign-off at 1000 ps
whole run of e031d18   ``make signoff RECORD=1`` from a clean clone of commit
                       e031d18, every level from RTL through the closing stage
                       to sign-off, with databases equal to the two runs above
whole run of a4aae44   the same at commit a4aae44 with both revisions, the
                       rounds above included, and the hand-off of both
                       (release 1.0)
whole run of 83afaed   ``make signoff RECORD=1`` from a clean clone of commit
                       83afaed: every level of the 960 MHz revision with the
                       new closing stage and the partitions' 1.0 GHz rounds,
                       signed off
1.0 GHz top restart    the 1.0 GHz top's ECO stage (rounds 1 and 2) and every
                       later step run again on that build at commit 78e8591,
                       with the hand-off after commit 8159923
whole run of 47ad5f1   ``make signoff RECORD=1`` from a clean clone of commit
                       47ad5f1: both revisions of every level with flat hold
                       in the tops' closing stages, the hand-off of both, and
                       ``signoff run --release`` at all six configurations
                       (release 1.0.1)
whole run of 6c423c1   ``make signoff RECORD=1`` from a clean clone of commit
                       6c423c1, finished at 9121ea7 in the same build: both
                       revisions of every level, the hand-off of both, and
                       ``signoff run --release`` at all six configurations
                       (release 1.2, ``runs/link-bringup-1.2.rst``)
=====================  =======================================================

The tables of sections 3 and 6 to 8 were measured on the release 1.0 run
unless they name a later run. The partitions of the runs of 83afaed and
47ad5f1 are equal byte for byte, and their tops differ by the closing
stage's delay cells.

The 960 MHz views come from the whole run and, for ``cxp_top``, the closed
top. The 1.0 GHz views come from the three ECO rounds in the table.

3 Clock
-------

The block has one clock, ``clk``, which serves the fabric, link and AHB-Lite
ports. It must come from the link PHY's PLL, and no port is on an asynchronous
or divided clock. In ``func`` the period is 1041.6 ps (960 MHz) or 1000.0 ps
(1.0 GHz), in ``shift`` 10 ns in both revisions. The setup uncertainty is
31.3 ps in ``func`` in both revisions (3% of 1041.6 ps) and 300 ps in
``shift``, and hold uncertainty is 8 ps. The table below gives the clock pins,
in um from the southwest corner of each level.

===============  =====  =====  ==========================================
Level            Edge   Layer  Position
===============  =====  =====  ==========================================
``cxp_top``      north  M3     x = 210.75, beside the keep-out
``cxp_slice``    south  M5     x = 47.244, facing the spine
``cxp_tracker``  west   M4     y = 13.548, facing the spine
===============  =====  =====  ==========================================

The table below gives the clock arrival in ps from the ``clk`` pin of
``cxp_top``, with 5% OCV, from ``make clock-report STAGE=6_final`` on the
closed top of the whole run of 6c423c1 (release 1.2). The slice row covers
all four slices' registers; their SRAM clock pins are tapped about 60 ps
ahead of the flops.

======================  =====  =====  ===========  =====  =====  ===========  =====
Clock pins              Count  SS     SS mean      SS     FF     FF mean      FF
                               min                 max    min                 max
======================  =====  =====  ===========  =====  =====  ===========  =====
top's registers         1417   543.0  579.4        622.0  329.0  349.5        374.4
slice registers         15732  525.5  599.3-600.2  623.1  314.9  348.9-358.2  370.6
tracker registers       1533   545.2  604.1        631.4  321.0  355.4        367.0
partition clock pins    5      257.3  261.0        262.3  154.4  159.6        165.5
======================  =====  =====  ===========  =====  =====  ===========  =====

The clock-tree-path arcs on ``clk`` in the top's timing models (224 to 248 ps
at SS) lie near the arrival at the partitions' clock pins (256 to 265 ps in
the clock report, with its 5% derate), not at the registers. The partitions
are hard blocks inside the top, and their own insertion lies inside their
arcs. The match was not traced further, so the chip clock should be balanced
to the register arrivals in the table, not to these arcs. Sign-off measured
at most 31.8 ps of clock pin slew at TT on the closed top, 23.9 ps in the
slice and 35.3 ps in the tracker in the whole run of 6c423c1, against 60 ps.

The partition port budgets count from the mean arrival at the top's
registers, so every partition's port registers must lie within 5% of the
period (at least 30 ps) of that mean. The window is 52.1 ps at 960 MHz and
50.0 ps at 1.0 GHz. In the clock reports of the whole run of 6c423c1 the
port registers lie at most 34.3 to 35.3 ps (SS) and 11.9 to 16.6 ps (FF)
from the top's mean for the slices, and 45.6 ps (SS) and 15.1 ps (FF) for
the tracker at 960 MHz (45.8 ps at SS at 1.0 GHz), the closest of all to
its window.

4 Port timing budgets
---------------------

The budgets outside the block are shares of the period, counted from the
clock arrival at the port register nearest the mean arrival. Every input goes
straight to a register and every output comes straight from one. Minimum
input and output delays are 0, and sign-off assumes a BUFx4 driver on every
input and 10 fF on every output. The table below gives the time that the chip
may use outside the block in ``func``.

=======================================  =====  ============  ============
Ports                                    Share  960 MHz (ps)  1.0 GHz (ps)
=======================================  =====  ============  ============
``fab_*``, in and out                    45%    468.7         450.0
``lnk_*``, in and out                    40%    416.6         400.0
``ahb_*``, in and out                    55%    572.9         550.0
``scan_in``, ``scan_en``, ``test_mode``  20%    208.3         200.0
``scan_out``                             30%    312.5         300.0
=======================================  =====  ============  ============

In ``shift`` the same shares apply to 10 ns, and ``rst_n`` is a synchronous
input with 20% (2.0 ns). In ``func``, ``rst_n`` enters the reset
synchronizer, so its wire is held to one period and hold is not checked. The
link budget assumes that the link layer's registers sit next to the east
edge.

5 Reset
-------

``rst_n`` is active low and may be asserted and released at any time. It must
be held low for at least 4 cycles of ``clk`` with the clock running. The
reset reaches the ports at fixed edges of ``clk``, counted from the first
rising edge at which ``rst_n`` is sampled low (edge 1), as the table below
gives.

=====  =====================================================================
Edge   Event
=====  =====================================================================
1, 2   reset synchronizer
3      AHB-Lite block reset, first reset pipeline register
4      ``fab_snp_req_ready`` and ``fab_fill_ready`` hold 0 from here
5      every register reset, ``fab_snp_rsp_valid``, ``lnk_tx_valid``,
       ``lnk_rx_credit`` and ``lnk_proxy_up`` hold 0 from here
=====  =====================================================================

After ``rst_n`` rises, each slice writes invalid ways into every row of its
macros in 256 cycles. ``lnk_proxy_up`` rises when the slices and the tracker
have finished and ``lnk_link_up`` has been sampled low at least once from the
last rising edge of ``clk`` at which ``rst_n`` is sampled low on (interface
specification, section 4.3). The AHB-Lite port accepts transfers from the
second rising edge after ``rst_n`` is sampled high. In test mode ``rst_n``
drives the reset pipeline directly, so the tester must meet its setup and hold
to ``clk``. Section 6 of the interface specification gives the full sequence.

6 Scan
------

The block is fully scanned with 40 chains, shifted by ``clk`` at 100 MHz with
``scan_en`` and ``test_mode`` high. ``scan_en`` is also the test enable of
every clock gate. In
function ``scan_en`` and ``test_mode`` must be held at 0. The table below
gives the chains as ``make scan-sim STAGE=6_final`` shifted them on the closed
top. The longest chain loads in 492 cycles (4.92 us).

=======================  ===============  ======  ====================
Top ports                Level            Chains  Flops per chain
=======================  ===============  ======  ====================
``scan_*[8s+7:8s]``      ``u_slice<s>``   8 each  491, the last 492
``scan_*[35:32]``        ``u_tracker``    4       382, 383, 383, 383
``scan_*[39:36]``        top's own        4       354, 354, 354, 355
=======================  ===============  ======  ====================

7 Pin map and placement
-----------------------

The table below gives the 662 signal pins of ``cxp_top`` by edge, from the
closed top's LEF, in um from the southwest corner. The keep-out covers x from
211.262 and y from 319.64.

======  ========================================  =====  =====  ================
Edge    Ports                                     Pins   Layer  Span (um)
======  ========================================  =====  =====  ================
west    ``fab_*``                                 230    M4     y 120.5 to 289.7
east    ``lnk_*``                                 262    M4     y 148.5 to 312.1
north   ``clk``                                   1      M3     x 210.75
south   ``scan_*`` of chains 36 to 38             6      M3     x 0.6 to 1.0
south   ``scan_*`` of slices 0 and 2              32     M3     x 13.8 to 16.0
south   ``scan_*`` of slices 1 and 3              32     M3     x 209.9 to 212.1
south   ``rst_n``, ``scan_en``, ``test_mode``     3      M3     x 212.2 to 213.1
south   ``ahb_*``                                 86     M3     x 220.6 to 227.5
south   ``scan_*`` of chains 32 to 35 and 39      10     M3     x 220.8 to 226.4
======  ========================================  =====  =====  ================

The slice master has all 274 signal pins on its south edge on M5 (x 19.9 to
74.0 um), and the south slices are placed MX so that their pins face the spine
too. The tracker has 164 spine pins on its west edge (y 6.1 to 49.9 um) and
262 link pins on its east edge (y 6.3 to 163.7 um), both on M4.

The keep-out holds no cells and is reserved for the link PHY's PLL, which
reaches the clock pin beside it with a short wire. The block is built for placement R0, with the
fabric to its west and the link to its east.

8 Power
-------

The supply pins of ``cxp_top`` are 47 VDD and 48 VSS vertical straps on M7,
0.544 um wide at a 5.4 um pitch, across the whole block. The chip grid must
connect to every strap. The block uses M1 to M7 and leaves the layers above
M7 to the chip. The LEF also lists the ends of the M1, M2 and M6 rails at the
west and east edges as supply shapes, but the chip grid must connect on M7
only.

The specification's static IR-drop limit of 3% of the supply is shared
between the levels, because the drops of the top and of a partition add. Each
level takes 1.5%, measured from its own supply pins. The drop of the chip grid
down to the M7 pins is outside this budget. The table below gives sign-off's
figures in percent of 0.7 V at TT, from the whole run of 6c423c1.

===============  ======  =====================  ===========================
Level            Limit   960 MHz                1.0 GHz
===============  ======  =====================  ===========================
``cxp_slice``    1.5%    0.374%                 0.389%
``cxp_tracker``  1.5%    0.590%                 0.608%
``cxp_top``      1.5%    0.542%                 0.564%
===============  ======  =====================  ===========================

Sign-off counts each SRAM macro at the power of its typical view on the
sustained workload plus ``[power.macro_mw]`` of the partition's limits, which
is 3 mW for a 256x128 macro and 2 mW for a 128x64 macro. In the release 1.0
run this gave 5.7 mW per 256x128 macro and 7.3 mW per 128x64 macro. In the
whole run of 6c423c1 the slice takes 27.8 mW and the tracker 16.9 mW at TT,
and the top counts each partition at its own total and takes 133.1 mW
(5.054 mW of its own cells). At 1.0 GHz the slice takes 28.4 mW, the
tracker 17.4 mW and the top 136.4 mW (5.272 mW of its own). The activity comes from a simulation without
cell delays, so glitch power is not counted.

9 Obligations of the neighbours
-------------------------------

The block keeps coherence only when the chiplet, the link layer and the home
agents follow the rules in section 8 of the interface specification. The
table below states who must follow each rule.

===================  ==========================================================
Neighbour            Obligation
===================  ==========================================================
chiplet              After a reset of the proxy, drop every cached line while
                     ``lnk_proxy_up`` is low, and raise ``lnk_link_up`` only
                     when that is done.
chiplet              Acknowledge a back-invalidate only after the home agent
                     has accepted any dirty write-back of the line.
home agents          Accept that write-back without waiting for ``fab_fill``.
chiplet              Acknowledge a back-invalidate that meets outstanding fill
                     data only after the data has arrived and been dropped.
home agents          Deliver outstanding fill data without waiting for
                     ``fab_fill``.
home agents          Accept snoop responses without waiting for ``fab_fill``
                     or ``fab_snp_req`` to progress.
home agents          Offer a snoop for a line only after every fill notice for
                     that line has been transferred on ``fab_fill``.
link layer           Follow the credit and link-state rules of section 4.3 of
                     the interface specification.
system               After a fatal link error (STATUS.LINK_FATAL), reset the
                     proxy and the chiplet together.
===================  ==========================================================

A fall of ``lnk_link_up`` while ``lnk_proxy_up`` is high cannot be recovered
by the link alone. Outstanding forwarded snoops are then never answered, so
the home agents must treat them as lost and the system must reset both ends.

10 Differences between the revisions
------------------------------------

The 1.0 GHz revision is made by timing ECO rounds on the routed 960 MHz
databases. Function, floorplan, macros, pins, outline and the clock tree are
the same, and the four slices keep one master. The rounds use Vt swaps and
sizing, and a Vt swap keeps the ASAP7 cell's layout and every wire. The table
below gives each level's rounds in the whole run of 6c423c1, against the limits of
4% of the instances touched and 35% SLVT. Hold is sign-off's, the worst over
both modes and corners, read through the partitions' models at the top.

==================  =========================  =======  ===========  ========  ========  =============
Level and run       Changes                    Touched  SLVT         Setup SS  Hold      Verdict
==================  =========================  =======  ===========  ========  ========  =============
``cxp_slice``,      52 Vt swaps                0.25%    2.78% to     +7.0 ps   +3.8 ps   SIGNOFF PASS
round 1                                                 3.03%
``cxp_tracker``,    no swap in round 1, one    0.02%    0.30% to     +6.6 ps   +3.9 ps   SIGNOFF PASS
rounds 1 and 2      cell sized in round 2               0.30%
``cxp_top``,        86 Vt swaps in round 1,    1.15%    2.00% to     +8.4 ps   +4.2 ps   SIGNOFF PASS
rounds 1 and 2      11 cells sized in round             2.97%
                    2, 6 Vt swaps in the
                    closing stage
==================  =========================  =======  ===========  ========  ========  =============

At 1000 ps the tracker met setup at the start of round 1 (+0.4 ps), so
round 1 made no swap, and round 2 sized one cell. The top's round 2 sized
the cells of 21 flat setup misses of round 1, and its closing stage took
six more cells to SLVT for flat setup at SS (+0.3 ps after it), with flat
hold +3.8 ps at FF; no clock gate was swapped. At 960 MHz the levels signed
off at +8.9 ps (slice) and +21.2 ps (tracker) of setup, and the closed top
at +16.6 ps, after the closing stage's 13 Vt swaps and 11 delay cells. The
own checks of both revisions passed: flat timing, the clock report with
every port register within its window, scan shift through all 40 chains,
the four-state reset run, the reset sweeps and the targets.

11 Open items
-------------

``signoff/pending`` holds two items. The closed 960 MHz top has 751 hold
and delay cells against the target of at most 300 (whole runs of 6c423c1
and e345b73), a figure of the block's own and no constraint on the chip.
Sign-off's drc judges a sample of each die's windows (row
``drc.windows.all``, below). The chip team
should note the items below.

- The Liberty models of every level hold only the latest clock-to-output
  at each corner (section 2.1). The block's own crossings are closed on flat
  timing (hold +3.7 ps at FF at 960 MHz, +3.8 ps at 1.0 GHz, whole run of
  6c423c1), but a chip
  timed with these models reads hold from the block's outputs too
  optimistically. Chip hold on the block's outputs must be checked with the
  hand-off netlist and SPEF.
- After power-up the outputs are undefined until the edges of section 5,
  counted in the first reset of at least 4 cycles, and the RTL units'
  simulation checks arm only after such a reset. A chip simulation from a
  random power-up state must not read ``lnk_proxy_up`` before edge 5 of
  that reset. The block's own testbench does so since release 1.0.2, and
  its reset runs pass from 1000 random starts on RTL and on the final
  netlists of both revisions.
- The east tap of the top's clock comes out 43 ps earlier once routed than
  the clock tree step estimates, 26 ps more than the register mean, because
  the estimate doubles the trunk's load up to the hub where that tap leaves
  it. Its AHB input paths are mended after routing by Vt swaps (960 MHz)
  and sizing (1.0 GHz).
- The build was repeated in two checkout paths and environments on one
  machine, and once on a second machine (commit a7b9430, every final DEF
  and netlist equal). The logs of the second machine's run are not in this
  repository.

Sign-off ran the DRC deck on a sample of windows (36 of 180 in the slice,
36 of 54 in the tracker, 188 of 936 in the top) and did not judge the markers
of the rules that stock ASAP7 blocks also break; at both tops of release
1.2.1 a second draw (``--seed 7``) passed as well. The project's check
``make via-enclosure`` measured every via cut of each level's GDS of both
revisions against the kit's enclosure rules on two opposite sides
(V2.M2.EN.1 to V7.M7.EN.1 and the 2 nm part of V1.M1.EN.1) and found none
short. The 5 nm part of V1.M1.EN.1, the one-side enclosure rules and the
deck's other rules were judged in the sampled windows only. ASAP7 has no LVS
deck, so LVS traced the metal to the cells' pins without extracting devices,
and it has no antenna rules, so no antenna check was made. No timing of the
block inside a chip has been run with these views.

12 Changes in release 1.1
-------------------------

Release 1.1 recovers area and power in the top's own cells. The figures
below come from the whole run of commit 5977f72 (``runs/recovery-1.1.rst``
section 17), and compare its hand-off (``make handoff``) with that of
release 1.0.2 (whole run of 968f624). Nothing else in this note changes
with it.

- The top's LEF is equal to release 1.0.2's byte for byte in both
  revisions, and so are every partition's LEF, netlist, Liberty views and
  SDCs, and every SDC of the top. The partitions' GDS files are equal by
  ``strmcmp``, and their SPEF files but for the date line.
- The top's netlist, GDS and SPEF change: the top has 9,474 own instances
  in both revisions, 640 fewer than release 1.0.2's 10,114, most of them
  hold and delay cells (759 against 1,334 at 960 MHz). One of the top's
  slot clock gates is an SLVT cell (``ICGx1_ASAP7_75t_SL``, fill slot 2),
  placed by the 960 MHz closing stage for flat setup, in both revisions;
  its function is that of the RVT cell. The 1.0 GHz revision keeps the
  960 MHz clock tree, and its rounds resize and swap cells off the tree
  only.
- The top's Liberty views change in their timing. The table below gives
  the change of each arc's largest table value, new minus old, over the
  pins of each interface at SS (``cxp_top_slow.lib`` of both revisions).
  Hold constraints that grow ask the neighbour to hold the input longer
  after the block's clock pin; the budgets themselves, 0 ps of minimum
  delay at the block's mean clock, are unchanged.

=========  ==================  =================  ================  ================
Revision   Arc at SS (ps)      Fabric             Link              AHB
=========  ==================  =================  ================  ================
960 MHz    clock to output     -127.1 to +41.8    -24.6 to -24.1    -6.2 to +32.0
           setup constraint    -36.7 to +58.4     -16.9 to +5.7     -43.6 to +28.8
           hold constraint     -30.1 to +36.7     -6.0 to +15.6     +4.8 to +44.1
1.0 GHz    clock to output     -127.1 to +41.8    -24.6 to -24.1    -6.4 to +31.5
           setup constraint    -36.8 to +37.6     -16.9 to +5.7     -44.8 to +25.5
           hold constraint     -21.2 to +36.7     -6.0 to +15.6     -15.2 to +44.2
=========  ==================  =================  ================  ================

The table is the output of ``scripts/liberty_arcs.py`` on the
``cxp_top_slow.lib`` of the hand-offs of the whole runs of 968f624 and
5977f72 (``build/top/handoff`` and ``build/top/handoff_1ghz``). The AHB
inputs' hold constraints in the 960 MHz ``cxp_top_slow.lib`` lie between
383 and 440 ps after the clock pin (377 to 409 ps in release 1.0.2). In
the candidate hand-off of bab8c61, whose clock tree is that of release
1.1, the mean clock arrival from which the 0 ps budget counts was 546 ps
at SS (582 ps in release 1.0.2), and the view's latest clock tree path
4.5 ps shorter at SS and 11.9 ps shorter at FF.

- The top's own power at TT from the workload is 5.019 mW at 960 MHz and
  5.234 mW at 1.0 GHz, against 5.153 and 5.372 mW in release 1.0.2; the
  block's total adds the partitions' unchanged 128.010 and 131.107 mW.

13 Changes in release 1.2
-------------------------

Release 1.2 mends the link bring-up after a reset: ``lnk_proxy_up`` rises
once ``lnk_link_up`` has been sampled low at least once from the last
rising edge of ``clk`` at which ``rst_n`` is sampled low (section 5 and
interface specification section 4.3). A chiplet must keep ``lnk_link_up``
low at least through that edge. The figures come from the whole run of
6c423c1 (``runs/link-bringup-1.2.rst`` section 5).

- The slice's databases, and so its hand-off files, are written from
  databases equal to release 1.1's (md5 of every final DEF and netlist of
  both revisions).
- The tracker has four more flops (1,531), which join its scan chains
  (section 6), and was laid out again in the same outline, pins and power
  grid (``make check-floorplan``): 9,241 placed instances, 1,244.5 um2 of
  cells, 16.9 mW at TT.
- The top was laid out again in the same outline, pins and power grid:
  9,414 own instances, 751 of them hold and delay cells, 1,341.5 um2 of
  cells at 960 MHz and 1,342.0 um2 at 1.0 GHz, 5.054 and 5.272 mW of
  its own power at TT. Its clock arrivals are in section 3.
- The Liberty views of every level were written again from the new
  databases. Release 1.1's hand-off files are not kept in the build, so
  this note gives no arc-by-arc change against them; the views' pins and
  the top's LEF pins follow the unchanged floorplan scripts.

14 Changes in release 1.2.1
---------------------------

Release 1.2.1 mends the top's supply grid. Release 1.2's top, in both
revisions, has two V5 cuts at the north ends of two 24 nm M5 supply straps
between slice column 2 and the keep-out (VDD at x 211.020 um, VSS at x
211.068 um) that M5 encloses on no two opposite sides (V5.M5.EN.1 at
(211.02, 358.82) and (211.07, 358.44) um). In release 1.2.1 both straps
run on by 11 nm. The figures come from the whole run of e345b73
(``runs/top-via-ends.rst`` section 4).

- Every level's final netlist of both revisions, and the slice's and the
  tracker's final DEF, equal release 1.2's (md5). The top's DEF and GDS
  differ in the two strap ends alone; cells, signal wires, pins and the
  outline are release 1.2's.
- Setup, hold, area and power in ``runs/signoff.csv`` are release 1.2's at
  every level of both revisions (the whole run's own sign-off runs, with ``--record``, left the file unchanged).
- A chip that took release 1.2's top GDS should take release 1.2.1's. The
  hand-off's LEF, Liberty, netlist and SPEF files were written again from
  databases whose cells and signal wires are release 1.2's; they were not
  compared file by file with release 1.2's hand-off, which the build does
  not keep.
