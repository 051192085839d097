Link bring-up after a reset (release 1.2)
=========================================

This record covers the tracker change of commit 7bbc6ad, the testbench run
that shows it, and the whole run of that commit from which release 1.2 is
made. Figures name the run that made them.

1 The case
----------

Interface specification, section 4.3: ``lnk_proxy_up`` rises once the proxy
has finished its initialization and ``lnk_link_up`` has been sampled low at
least once from the last rising edge of ``clk`` at which ``rst_n`` is
sampled low on. With R the first edge that samples ``rst_n`` high after a
reset of four edges, that edge is R-1.

The tracker's ``cxp_tracker_link_state`` loaded its low-sample register
``link_seen_down`` with ``~lnk_link_up`` while its ``rst`` was high. That
``rst`` comes through the reset synchronizer and the two pipeline registers
of ``cxp_top_reset``, so it is high up to edge R+3, and the high sample
taken there overwrote every low sample from R-1 to R+2. With the link
active and idle, a reset of four edges and ``lnk_link_up`` low at R-1
alone, or low through the reset up to R-1, R, R+1 or R+2, or low at R+2
alone, ``lnk_proxy_up`` stayed low for good, and with it both fabric
readys. A chiplet reset together with the proxy, which holds
``lnk_link_up`` low in its own reset and raises it with ``rst_n``, meets
this, and so does one that lowers ``lnk_link_up`` for one cycle on first
seeing ``lnk_proxy_up`` low.

The other rules that interface sections 4.3 and 6 count from ``rst_n`` were
read against the reset block: the fabric readys (edge 4, from the first
pipeline register), the reset values of the other outputs (edge 5) and the
AHB-Lite block (edge 3, out of reset at R+1, from the synchronizer) follow
the edges that section 6 gives. None other is counted from a partition's
delayed reset.

2 The change
------------

Commit 7bbc6ad keeps the samples of ``lnk_link_up`` at the last four edges
in ``link_up_history``, a register without reset, and while ``rst`` is high
loads ``link_seen_down`` with the OR of their complements and the present
sample's. At R+3, the last edge with ``rst`` high, that is every sample from
R-1 to R+3. Out of reset, ``link_seen_down`` gathers low samples as before.
In test mode the reset pipeline is bypassed at the synchronizer, ``rst``
falls two edges earlier and the window starts at R-3; functional operation
has ``test_mode`` at 0 (interface section 2). The tracker has four more
flops, which join its scan chains.

3 Testbench run ``link_reset``
------------------------------

The new run ``link_reset`` is joined to the reset run (``+test=reset+link_reset``;
the bench allows twelve plusargs). From an active, idle link it applies a
reset of four edges for each pattern below, with ``lnk_link_up`` low at the
edges given and high at every other edge, and requires ``lnk_proxy_up``
within 296 cycles of R (the walk's 256 and the bench's usual allowance),
then the link active with its 16 receive credits and both fabric readys
within 28 cycles, then the registers read back as the bench's model holds
them. For the last pattern, low only before R-1, it requires
``lnk_proxy_up`` to stay low up to R+612 and to rise within 8 cycles of one
low sample. A few hundred cycles of traffic end the run.

The run on the RTL before the change (the testbench of 7bbc6ad with
``rtl/cxp_tracker_link_state.sv`` of 0e595b8), one pattern a simulation:

.. code-block:: text

   R-1 alone     ERROR cycle 596: link_reset: lnk_link_up low at edges R-1 to R-1: lnk_proxy_up not raised 297 cycles after reset
   R-4 to R+2    ERROR cycle 596: link_reset: lnk_link_up low at edges R-4 to R+2: lnk_proxy_up not raised 297 cycles after reset
   R-4 to R-1    ERROR cycle 596: link_reset: lnk_link_up low at edges R-4 to R-1: lnk_proxy_up not raised 297 cycles after reset
   R-4 to R      ERROR cycle 596: link_reset: lnk_link_up low at edges R-4 to R+0: lnk_proxy_up not raised 297 cycles after reset
   R-4 to R+1    ERROR cycle 596: link_reset: lnk_link_up low at edges R-4 to R+1: lnk_proxy_up not raised 297 cycles after reset
   R+2 alone     ERROR cycle 596: link_reset: lnk_link_up low at edges R+2 to R+2: lnk_proxy_up not raised 297 cycles after reset
   R+3 alone     BENCH PASS
   R-3 to R-2    BENCH PASS

The failing output is ``lnk_proxy_up``. The whole run, all patterns in
one simulation, stops at the first (``BENCH FAIL``). After the change,
``make bench`` passes every run:

.. code-block:: text

   reset+link_reset BENCH PASS    0.38 s

and ``signoff run --only lock,design,bench,mutants,coverage`` passed at
all three levels on the changed RTL, as did the RTL reset sweep from 300
random starts and the four-state runs on RTL and on its elaboration.

4 Whole run of 7bbc6ad
----------------------

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
7bbc6ad. Every step up to the hand-off passed. The slice's final DEF and
netlist equal release 1.1's in both revisions (md5 ``6f967864...`` and
``a01d5336...`` at 960 MHz, ``e93f562d...`` and ``7837d794...`` at
1.0 GHz); the tracker and the top are new. The 960 MHz closing stage met
in two passes (11 Vt swaps for flat setup, then 16 delay cells for hold),
and the 1.0 GHz rounds touched 134 top instances (1.42%, SLVT 3.19%; the
tracker 0.06%, the slice 0.25%). Every own check that ran passed in both
revisions: scan shift, four-state reset, the reset sweep on both final
netlists, flat timing (setup at SS +0.1 ps at 960 MHz, hold at FF
+3.3 ps), the clock report, the floorplan and the targets (hold-cell item
pending, 759).

The 960 MHz tracker failed sign-off on slack alone:

.. code-block:: text

   FAIL  signoff_cxp_tracker  (739 s)  SIGNOFF FAIL cxp_tracker (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        35 of 36 items passed, 144 s
           fail setup/func/SS: -0.000627 ns (at least 0), rst to u_tx_queue.u_out_gate.u_icg/ENA; 1 of 3213 endpoints miss, by 0.000627 ns in all

The path runs from the ``rst`` input (its budget counted from the mean
register clock at 350 ps) through a hold buffer, an inverter with 23
loads, a buffer with 81 loads and a NAND2 to the enable of the transmit
queue's output clock gate, whose clock arrives 112 ps ahead of the mean.
The flow's global-route repair (``repair_timing -setup_margin 0``) had left
it at +3.4 ps on its own estimate, and sign-off's extraction of the routed
block read -0.6 ps. The 1.0 GHz tracker's rounds had sized it, and
``cxp_tracker_1ghz`` passed. The slice's runs passed in both revisions:

.. code-block:: text

   PASS  signoff_cxp_slice  (1164 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_slice_1ghz  (1191 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_tracker_1ghz  (755 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A release run of the 960 MHz slice on this build, once its database was
final, passed too (``SIGNOFF PASS cxp_slice: 29 passed``). The run was
stopped before the RTL reset sweep had ended and before the tops' sign-off
runs, since the tracker had to be laid out again. Commit 6c423c1 gives the
tracker's setup repair a margin of 10 ps (``SETUP_SLACK_MARGIN`` in
``flow/cxp_tracker/config.mk``); the slice keeps the partitions' margin of
0 and with it release 1.1's databases.

5 Whole run of 6c423c1, resumed at 9121ea7
------------------------------------------

5.1 The run
~~~~~~~~~~~

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
6c423c1. The slice's final DEF and netlist again equal release 1.1's. The
960 MHz tracker, with the setup margin, signed off its slack at +21.2 ps of
setup and +3.7 ps of hold (``signoff run --only parasitics,slack`` on its
final database, beside the run). The 960 MHz closing stage met in two
passes (13 Vt swaps for flat setup, then delay cells for hold; flat setup
at SS +0.1 ps, flat hold at FF +3.7 ps). The tracker's 1.0 GHz round 1
then stopped:

.. code-block:: text

   ECO start    setup WNS     0.4 ps  TNS      0.0 ps  hold WNS   23.0 ps  SLVT  0.30%
   ECO 0 Vt swaps listed in .../eco/cxp_tracker/round1/swaps.txt
   [ERROR UKN-0024] Swap list .../eco/cxp_tracker/round1/swaps.txt is empty
   FAIL  eco_tracker  (58 s), see build/signoff/all/eco_tracker.log

At 1000 ps the tracker met setup at its start (+0.4 ps, on the ``rst``
path to the transmit queue's clock gate, whose cells ``repair_timing``
could not swap), so round 1 listed no swap, and ``apply_swaps.tcl``
treated the empty list as an error. Commit 9121ea7 lets the round keep its
input database on an empty list; a missing list still stops it. The run
was stopped, its clone checked out at 9121ea7, and ``make signoff RECORD=1
THREADS=7`` run again in the same build. The flows of the three levels
found their results up to date (no synthesis, placement or routing step
ran again), the closing stage of the top, which ``make top-close`` always
runs from the routed database, ran again, and every later step ran for
the first time. So the release's databases come from one clean clone,
laid out at 6c423c1 and finished at 9121ea7, whose only difference is
``eco/common/apply_swaps.tcl``.

Every level's final DEF and netlist of both revisions:

.. code-block:: text

   6f96786437270fea21c9c2322e64cf2c  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.def
   a01d5336c9e01df0fc196f978229953a  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.v
   eed1de2d31407b8f4e93a64f711cf08e  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.def
   83408f33d30a56afb730d794367fdc1e  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.v
   4d55fb9d894b4154f78e3617628d8b5d  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.def
   66d2d183d1785ec8855663c852bf226e  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.v
   e93f562d73c8c35e120a23d3fb162a32  build/eco/cxp_slice/final/6_final.def
   7837d79446c0074bd0599ed384818f43  build/eco/cxp_slice/final/6_final.v
   917b4832ea2a93376b7709ee0eab02b0  build/eco/cxp_tracker/final/6_final.def
   d025e004fa5b4ef084f084f8e0e17536  build/eco/cxp_tracker/final/6_final.v
   3d9be1974e626b573cc9acd777b8269e  build/eco/cxp_top_1ghz/final/6_final.def
   b824a8a5a0ca13b5f22cb563569f168d  build/eco/cxp_top_1ghz/final/6_final.v

The closing stage's second run in the resumed run gave the same closed top
DEF as its first (``4d55fb9d...``). It made two passes: 13 Vt swaps for
flat setup at SS (which stood at -4.1 ps), then 11 delay cells for hold
(``u_request.credit`` scan hops and link inputs). At 1.0 GHz the tracker's
round 1 listed no swap and its round 2 sized one cell (2 instances touched,
0.02%); the slice's round 1 made its 52 swaps of release 1.1 to the same
database; the top's round 1 made 86 Vt swaps, its round 2 sized 11 cells
for 21 flat setup misses, and its closing stage made one pass of 6 Vt
swaps (flat setup at SS from -2.4 to +0.3 ps), none of them a clock gate:

.. code-block:: text

   ECO flat sizing: 21 endpoints, 11 cells resized
   session func_flat WC setup -2.4 hold 20.3 misses 2
   eco_close: pass 1, Vt swaps for setup, into .../eco/cxp_top_1ghz/final_pass1
   session func_flat WC setup 0.3 hold 20.3 misses 0
   verdict met
   touched            108 (1.15%, at most 4.0%)
   SLVT               280 (2.97%, at most 35.0%)
   ECO TARGETS PASS

5.2 Own checks
~~~~~~~~~~~~~~

From the run's summary:

.. code-block:: text

   PASS  scan_sim  (159 s)
   PASS  xcheck  (43 s)
   PASS  flat_sta  (281 s)
   PASS  clock_report  (124 s)
   PASS  check_targets  (25 s)
   PASS  check_floorplan  (18 s)
   PASS  reset_sweep  (467 s)
   PASS  flat_sta_1ghz  (320 s)
   PASS  scan_sim_1ghz  (141 s)
   PASS  clock_report_1ghz  (79 s)
   PASS  xcheck_1ghz  (37 s)
   PASS  check_targets_1ghz  (36 s)
   PASS  reset_sweep_1ghz  (432 s)
   PASS  reset_sweep_rtl  (142 s)

``check_targets`` passes with the hold-cell item open on its pending row:
751 hold and delay cells (740 from the flow's repair, 11 from the closing
stage; by endpoint 502 fabric inputs, 6 link inputs, 28 AHB inputs, 141
scan SI pins, 74 other). The top has 9,414 own instances, the tracker
9,241, and the die 102,875. Flat timing (``make flat-sta``):

.. code-block:: text

   960 MHz  func   SS  setup     0.1   hold  20.3
            func   FF  setup   197.1   hold   3.7
            shift  SS  setup  3762.7   hold  20.3
            shift  FF  setup  3959.7   hold   3.7
   1.0 GHz  func   SS  setup     0.3   hold  20.3
            func   FF  setup   182.3   hold   3.8
            shift  SS  setup  3781.6   hold  20.3
            shift  FF  setup  3963.6   hold   3.8

The clock report puts the tracker's port registers 45.6 ps (960 MHz) and
45.8 ps (1.0 GHz) from the top's mean at SS, against windows of 52.1 and
50.0 ps, and the slices' at most 35.3 ps. Scan shift passed through all 40
chains; the tracker's four chains hold 382, 383, 383 and 383 flops.

5.3 The whole run's own sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  signoff_cxp_tracker_1ghz  (854 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_tracker  (870 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_slice  (1425 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_slice_1ghz  (1443 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_top_1ghz  (1896 s)  SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  signoff_cxp_top  (1907 s)  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs renewed ``runs/signoff.csv`` (``--record``). The slice's rows are
unchanged. The others change as follows:

==============================  =======================  =======================
Figure                          960 MHz                  1.0 GHz
==============================  =======================  =======================
tracker setup at SS (ps)        +15.7 to +21.2           +8.5 to +6.6
tracker hold (ps)               +7.4 to +3.7             +7.4 to +3.9
tracker cell area (um2)         1,251.69 to 1,244.51     1,251.69 to 1,244.56
tracker power at TT (mW)        16.873 to 16.881         17.402 to 17.411
tracker synthesized cells       7,394 to 7,359           7,394 to 7,359
tracker ECO touched (%)                                  0.043 to 0.022
top setup at SS (ps)            +20.3 to +16.6           +10.3 to +8.4
top hold (ps)                   +5.1 to +4.2             +5.1 to +4.2
top cell area (um2)             1,350.33 to 1,341.51     1,350.81 to 1,342.05
top power at TT (mW)            133.029 to 133.073       136.340 to 136.388
top's own power at TT (mW)      5.019 to 5.054           5.234 to 5.272
top wire length (um)            128,886 to 129,345       128,888 to 129,351
top ECO touched (%)                                      0.950 to 1.147
==============================  =======================  =======================

The top's IR drop is 0.542% (960 MHz) and 0.564% (1.0 GHz) and its clock
pin slew at TT 31.8 ps; the tracker's 0.590% and 0.608%, and 35.3 ps.

5.4 Release runs of sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran at all six configurations on the run's
build, in its clone at 9121ea7, each with its own ``--out``: the slice's
two once their databases were final (their rows of ``runs/signoff.csv``
are release 1.1's), the tracker's two after the whole run's own tracker
runs had renewed their rows, and the tops' after the tops' own runs.

.. code-block:: text

   SIGNOFF PASS cxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 36 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cxp_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.2 is made from this run: SIGNOFF PASS at all six
configurations in the whole run's own runs and in the release runs, and
every own check passing in both revisions.

A release run of the 960 MHz slice made at 6c423c1, before the resumption,
passed as well and was set aside for the one at 9121ea7.

5.5 Layout from a clean clone of 9121ea7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout THREADS=7`` ran from a second clean clone of 9121ea7 at
another path, at the lowest scheduling priority beside the resumed run.
Of the 31 md5 sums of its digest, 30 equal the resumed run's, among them
every level's final DEF and netlist of both revisions. The one that
differs is the top's global-route database
(``build/flow/cxp_top/results/asap7/cxp_top/base/5_1_grt.odb``), which was
not bit-repeatable in release 1.1 either (``runs/recovery-1.1.rst``
section 17.2); the routed databases that follow it are equal. So the
release's databases are those of one clean clone at one commit, though
the own checks and sign-off ran on the resumed run's build. No sign-off
run was made on this second build.

6 Targets of the job
--------------------

================================================  ========================  ==========================
Target                                            Release 1.2               State
================================================  ========================  ==========================
new test fails before the change, passes after    link_reset                met (section 3)
every other testbench run passing                 12 of 12 plusargs         met
SIGNOFF PASS at all six, own and release runs     all six                   met
every own check passing, both revisions           all pass                  met
one make signoff RECORD=1 from one commit         laid out at 6c423c1,      not met: resumed at 9121ea7
                                                  finished at 9121ea7       (section 5.1); layout
                                                                            repeated from one clean
                                                                            clone (section 5.5)
1.0 GHz rounds within 4% touched, SLVT cap        1.15%, 2.97%              met
one slice master, clock tree frozen               frozen PASS               met
hold and delay cells at 960 MHz at most 300       751 (759)                 not met, pending
================================================  ========================  ==========================

7 What failed or went unchecked
-------------------------------

- The whole run of 7bbc6ad failed the 960 MHz tracker's sign-off on one
  path (section 4), and the first part of the run of 6c423c1 stopped at the
  tracker's 1.0 GHz round 1 on an empty swap list (section 5.1); both are
  mended by commits in this record.
- The release's run is not one ``make signoff`` from one commit: its
  layout steps ran at 6c423c1 and were found up to date at 9121ea7. The
  layout was repeated from a clean clone of 9121ea7 (section 5.5), but no
  sign-off ran on that build.
- The Liberty views of the new hand-off were not compared arc by arc with
  release 1.1's, whose build is not kept.
- The tracker's bring-up window in test mode starts at R-3, two edges
  early, because the reset pipeline is shorter there; no test checks the
  bring-up with ``test_mode`` high.
- The 960 MHz top's flat setup at SS is +0.1 ps and the 1.0 GHz top's
  +0.3 ps: the closing stages stop their swaps at zero.
