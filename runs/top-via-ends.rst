Via enclosure at the ends of the top's supply straps
====================================================

This record covers the kit's via enclosure rules on every cut of the final
GDS of each level, the top's grid step that carries a supply strap on past
the via at its end (``flow/common/cxp_pdn_via_ends.tcl``), and the runs
that show both. Figures name the run that made them.

1 The rules and the check
-------------------------

The kit's rules V2.M2.EN.1 and V3.M3.EN.1 (5 nm) and V3.M4.EN.2,
V4.M4.EN.1, V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 (11 nm) ask for a
minimum enclosure of each via cut by the named metal on at least two
opposite sides. A cut as wide as its wire has no enclosure on the wire's
long sides, so the wire must run on past the cut by the enclosure at both
ends of it.

Sign-off's ``drc`` runs the flow's KLayout deck on a sample of the windows
of a die of over 36 windows of 10 um (188 of the top's 936, 36 of the
slice's 180), so a cut outside the drawn windows is not judged there
(section 3.1). ``scripts/via_enclosure.py`` measures every cut of a GDS,
whole die and flat, short edges included, by its own geometry and not by
the deck's: a cut passes a rule when the drawing
metal (datatype 0; pin and label shapes are not metal), merged over the
hierarchy, covers the cut grown by the enclosure on its west and east
sides, or grown by it on its south and north sides. It also measures the
2 nm part of V1.M1.EN.1. It does not measure the 5 nm part of V1.M1.EN.1
or the one-side rules (V1.M2.EN.2, V2.M3.EN.2 and the like). A cut that
fails is listed with its enclosure on each side, measured up to the rule's
value. ``make via-enclosure`` (``REVISION=1ghz`` for the 1.0 GHz rounds)
runs it on each level's final GDS and fails if any cut fails or a file
cannot be read; ``make signoff`` runs it for both revisions.

``tests/test_via_enclosure.py`` (in CI and in ``make checks-self-test``)
draws small layouts in the platform's layer numbers: a cut in mid-wire, a
line end at 11 nm, a wide strap's end and an extension drawn in the parent
cell pass; a line end at 8 nm, a stub 4 nm past the cut at each end, a
40 nm strap's end, an extension drawn only as a pin shape and a cut with no
metal fail with their cut; a file with no cut and a missing file stop the
check (exit 2).

2 The top's grid
----------------

The top's partitions and keep-out cut its M5 and M6 straps, and pdngen
adds straps in the channels between them. In the channel between slice
column 2 and the keep-out, north of the tracker, it draws two 24 nm M5
straps (VDD at x 211.020 um, VSS at x 211.068 um) and ends each at the far
edge of the M6 strap of its net that it meets (y 358.968 and 358.584 um).
The M5 to M6 via there (``via5_6_24_288_1_1_58_322``) is one cut as wide as
the M5 strap and as tall as the M6 strap, so its M5 enclosure is 0 nm on
the west, east and north sides (V5.M5.EN.1).

``flow/common/cxp_pdn_via_ends.tcl``, the top's ``POST_PDN_TCL``, measures
every cut of the supply nets' special wires against the metal of the same
net and layer (the straps and the vias' own metal), and carries the strap
that holds a short cut on along its length until it covers the cut by the
enclosure; a cut that no strap holds stops the flow, and a second pass
must find no short cut. Neither stop has been seen to act, since no run
had such a cut. On the top's floorplan of run 3.2 it gave the lines
below; its listing mode gave the same two cuts on a floorplan of the top
made from the partitions' placed views.

.. code-block:: text

   cxp_pdn_via_ends: VDD V5 cut (211.008 358.680)-(211.032 358.968) on M5: strap (211.008 319.387)-(211.032 358.968) to (211.008 319.387)-(211.032 358.979)
   cxp_pdn_via_ends: VSS V5 cut (211.056 358.296)-(211.080 358.584) on M5: strap (211.056 319.117)-(211.080 358.584) to (211.056 319.117)-(211.080 358.595)
   cxp_pdn_via_ends: 2 supply cuts short of their enclosure, 2 straps carried on
   cxp_pdn_via_ends: 0 supply cuts short of their enclosure, 0 straps carried on

In its listing mode (``CXP_PDN_VIA_ENDS_REPORT=1``) it found no short
supply cut on the floorplans of the slice and the tracker of run 3.1, so
the partitions' flows do not run it.

3 Runs
------

3.1 Layout of commit 015c17f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout THREADS=7`` ran from a clean clone of 015c17f (release 1.2's
flow inputs) and was stopped after the top's closing stage. The slice's
and the tracker's final DEF and netlist and the closed top's DEF and
netlist have the md5 sums of release 1.2 (``runs/link-bringup-1.2.rst``
section 5.1: ``6f967864...``, ``eed1de2d...``, ``4d55fb9d...``).

``scripts/via_enclosure.py`` on its closed top GDS
(``build/flow/cxp_top/results/asap7/cxp_top/base/6_final.gds``, the
layout of release 1.2; 12 minutes, 7.4 GB):

.. code-block:: text

   V1.M1.EN.1   cuts   7461818  enclosure 2 nm  violations 0
   V2.M2.EN.1   cuts   2107350  enclosure 5 nm  violations 0
   V3.M3.EN.1   cuts    629907  enclosure 5 nm  violations 0
   V3.M4.EN.2   cuts    629907  enclosure 11 nm  violations 0
   V4.M4.EN.1   cuts    374994  enclosure 11 nm  violations 0
   V5.M5.EN.1   cuts     43685  enclosure 11 nm  violations 2
   V6.M6.EN.1   cuts     37847  enclosure 11 nm  violations 0
   V7.M7.EN.1   cuts         0
     V5.M5.EN.1   cut (211.008, 358.680) to (211.032, 358.968) um, enclosure in nm W 0.00  E 0.00  S >=11.00  N 0.00
     V5.M5.EN.1   cut (211.056, 358.296) to (211.080, 358.584) um, enclosure in nm W 0.00  E 0.00  S >=11.00  N 0.00
   via_enclosure: FAIL: 2 cuts below their enclosure

The flow's top GDS before the closing stage gave the same two cuts, and
the tracker's final GDS passed (428,556 cuts). The 1.0 GHz rounds of this
run were not reached; they keep the 960 MHz top's grid.

``signoff run signoff/cxp_top.toml --only drc --seed 7 -j 6`` on the same
GDS (3,969 s, beside other runs) flagged both cuts. Release 1.2's own and
release runs of sign-off, with the default draw, passed drc on this layout.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3969 s
           fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (211.02, 358.82) in cxp_top, (211.07, 358.44) in cxp_top; stock blocks have none
           note: the deck ran on 188 of the die's 936 windows; --seed draws others

3.2 Layout of commit 90a6156
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of section 3.1 (its clone and its slice, tracker and view
results, copied with their dates) was checked out at 90a6156, whose
changes are the top's grid step, the own check and its make targets, and
``make layout THREADS=7`` ran in it. The partitions' flows and views were
up to date; the top ran from synthesis. Its grid step gave the listing of
section 2. Every level's final DEF and netlist of both revisions:

.. code-block:: text

   6f96786437270fea21c9c2322e64cf2c  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.def
   a01d5336c9e01df0fc196f978229953a  build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.v
   eed1de2d31407b8f4e93a64f711cf08e  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.def
   83408f33d30a56afb730d794367fdc1e  build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.v
   558c22285c978a552882d888228fd674  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.def
   66d2d183d1785ec8855663c852bf226e  build/flow/cxp_top/results/asap7/cxp_top/base/6_final.v
   e93f562d73c8c35e120a23d3fb162a32  build/eco/cxp_slice/final/6_final.def
   7837d79446c0074bd0599ed384818f43  build/eco/cxp_slice/final/6_final.v
   917b4832ea2a93376b7709ee0eab02b0  build/eco/cxp_tracker/final/6_final.def
   d025e004fa5b4ef084f084f8e0e17536  build/eco/cxp_tracker/final/6_final.v
   30bd2494db4177ac7af67e4371ca8628  build/eco/cxp_top_1ghz/final/6_final.def
   b824a8a5a0ca13b5f22cb563569f168d  build/eco/cxp_top_1ghz/final/6_final.v

Every sum but the two top DEFs' is release 1.2's. The closed 960 MHz top
DEF differs from that of section 3.1 (release 1.2's) in the two strap
ends alone: outside its special nets the two files are equal, and its
special nets differ in these lines (DEF units of 0.25 nm):

.. code-block:: text

   release 1.2  NEW M5 24 + SHAPE STRIPE ( 211020 319387 ) ( 211020 358968 )
   90a6156      + ROUTED M5 24 + SHAPE STRIPE ( 211020 319387 ) ( 211020 358979 )
   release 1.2  NEW M5 24 + SHAPE STRIPE ( 211068 319117 ) ( 211068 358584 )
   90a6156      + ROUTED M5 24 + SHAPE STRIPE ( 211068 319117 ) ( 211068 358595 )

The flow's routed top (before the closing stage) compares the same way
with that of section 3.1, so routing and the closing stage met the same
netlist and wires. The 1.0 GHz top's netlist is release 1.2's and its
special nets equal the 960 MHz top's; release 1.2's 1.0 GHz DEF was not
at hand to compare. The 1.0 GHz rounds made the same moves as release
1.2's (the top's round 1 86 Vt swaps, its closing stage one pass of Vt swaps
that took flat setup at SS from -2.4 to +0.3 ps; 108 instances touched,
1.15%, and 2.97% SLVT), and the 960 MHz closing stage made release 1.2's
two passes (Vt swaps for flat setup at SS from -4.1 to +0.1 ps, then
delay cells for hold).

3.3 Checks and sign-off runs on that build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make via-enclosure`` and ``make via-enclosure REVISION=1ghz`` (commit
bca2674, which changes only how the script prints a side measured up to
the rule's value) passed on every level:

.. code-block:: text

   960 MHz  cxp_top: via_enclosure: PASS: 11285508 cuts measured, none below its enclosure
            cxp_slice: via_enclosure: PASS: 1316359 cuts measured, none below its enclosure
            cxp_tracker: via_enclosure: PASS: 428556 cuts measured, none below its enclosure
   1.0 GHz  cxp_top: via_enclosure: PASS: 11285817 cuts measured, none below its enclosure
            cxp_slice: via_enclosure: PASS: 1316359 cuts measured, none below its enclosure
            cxp_tracker: via_enclosure: PASS: 428658 cuts measured, none below its enclosure

Sign-off ran in the clone, each configuration with its own ``--out``. The
top's 960 MHz run started once its closing stage had ended, before the
partitions' runs; the partitions' four runs started together once their
1.0 GHz rounds had ended; the 1.0 GHz top's run started once its rounds
had ended, while the partitions' runs were going.

.. code-block:: text

   SIGNOFF PASS cxp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_slice_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cxp_tracker_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4418 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail cxp_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail cxp_tracker: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cxp_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in that clone, which has no lock beside it; in
the repository ``signoff run signoff/cxp_top.toml --only lock`` passed
(3 of 3). Once the partitions' runs had passed, ``signoff run
signoff/cxp_top.toml --only levels`` passed (2 of 2). The 960 MHz top's
run gave release 1.2's setup and hold (+16.552 and +4.211 ps), cell area
(1,341.5 um2), but its power and IR drop left out the
partitions' own power:

.. code-block:: text

   note: the power of cxp_slice, cxp_tracker is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

so its ``power_mw`` (5.054 mW, the top's own cells) is not the die's
(133.073 mW in release 1.2). Its rows of ``runs/signoff.csv`` were not
taken into the repository, which keeps release 1.2's. The 1.0 GHz top's
run was started before the partitions' runs had ended and was stopped in
its drc, without a verdict. A second 960 MHz top run, started after the
partitions' runs had passed (its power counted each slice with the
27.78 mW of its own run), was stopped in its drc without a verdict, with
every check before it passed but ``levels`` and ``goals`` not yet judged.
Neither top of this build has a finished sign-off run made after the
partitions' runs; ``make signoff`` runs them in that order.

4 Whole run of commit e345b73
-----------------------------

4.1 The run
~~~~~~~~~~~

``make signoff RECORD=1 THREADS=7`` ran from a clean clone of commit
e345b73 (the grid step and the own check of 90a6156, and the text of the
pending row ``drc.windows.all``), with its build in an empty folder under
``/var/cache`` and an empty HOME, from 09:43 to 16:35 UTC, and ended with
exit status 0. Every step passed, and the own sign-off runs gave SIGNOFF
PASS at all six configurations, the partitions' before the tops'. The
tops' runs counted each partition's power from its own run (``note: each
cxp_slice counts with the 27.78 mW of its own run``), and ``levels``
passed at both (2 of 2). With ``--record`` they left
``runs/signoff.csv`` unchanged at every configuration: every figure
equals release 1.2's (960 MHz top: setup +16.552 ps, hold +4.211 ps,
1,341.5 um2, 133.07 mW; 1.0 GHz top: +8.368 ps, +4.213 ps, 1,342.0 um2,
136.39 mW). The clone has no lock
beside it, so ``lock`` is not applicable in its own runs; the release
runs of section 4.3 ran in a second clean clone of e345b73, beside the
lock, on the same build.

Every level's final DEF and netlist of both revisions has the md5 sum of
the layout of 90a6156 (section 3.2): the slice, the tracker and both
revisions' netlists those of release 1.2, and the two top DEFs
``558c2228...`` (960 MHz, closed) and ``30bd2494...`` (1.0 GHz). The top's
grid step gave the listing of section 2. The 960 MHz closing stage made
release 1.2's two passes (Vt swaps for flat setup at SS from -4.1 to
+0.1 ps, then delay cells for hold; flat hold at FF +3.7 ps), and the
1.0 GHz rounds release 1.2's moves (108 of the top's instances touched,
1.15%, SLVT from 2.00% to 2.97%; the slice 0.25%, the tracker 0.02%).
``make via-enclosure`` passed on every level of both revisions:

.. code-block:: text

   960 MHz  cxp_top: via_enclosure: PASS: 11285508 cuts measured, none below its enclosure
            cxp_slice: via_enclosure: PASS: 1316359 cuts measured, none below its enclosure
            cxp_tracker: via_enclosure: PASS: 428556 cuts measured, none below its enclosure
   1.0 GHz  cxp_top: via_enclosure: PASS: 11285817 cuts measured, none below its enclosure
            cxp_slice: via_enclosure: PASS: 1316359 cuts measured, none below its enclosure
            cxp_tracker: via_enclosure: PASS: 428658 cuts measured, none below its enclosure

The run's steps (``build/signoff/all/summary.txt``); the partitions' own
sign-off runs left their rows of ``runs/signoff.csv`` unchanged:

.. code-block:: text

   PASS  tracker_final  (2838 s)
   PASS  slice_final  (5304 s)
   PASS  top_place  (565 s)
   PASS  top_gds  (2173 s)
   PASS  top_close  (2521 s)
   PASS  eco_slice  (333 s)
   PASS  eco_tracker  (1263 s)
   PASS  eco_top  (2433 s)
   PASS  eco_extract  (13 s)
   PASS  handoff  (313 s)
   PASS  digest  (1 s)
   PASS  scan_sim  (347 s)
   PASS  xcheck  (104 s)
   PASS  flat_sta  (740 s)
   PASS  clock_report  (278 s)
   PASS  check_targets  (55 s)
   PASS  check_floorplan  (51 s)
   PASS  reset_sweep  (962 s)
   PASS  scan_sim_1ghz  (384 s)
   PASS  xcheck_1ghz  (100 s)
   PASS  signoff_cxp_tracker  (2114 s)  SIGNOFF PASS cxp_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_tracker_1ghz  (2167 s)  SIGNOFF PASS cxp_tracker_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  via_enclosure  (1220 s)
   PASS  reset_sweep_1ghz  (795 s)
   PASS  reset_sweep_rtl  (238 s)
   PASS  flat_sta_1ghz  (657 s)
   PASS  clock_report_1ghz  (170 s)
   PASS  signoff_cxp_slice_1ghz  (3219 s)  SIGNOFF PASS cxp_slice_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  signoff_cxp_slice  (3231 s)  SIGNOFF PASS cxp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  check_targets_1ghz  (81 s)
   PASS  via_enclosure_1ghz  (776 s)
   PASS  signoff_cxp_top  (5782 s)  SIGNOFF PASS cxp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  signoff_cxp_top_1ghz  (5789 s)  SIGNOFF PASS cxp_top_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

4.2 The draw of seed 7 at both tops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cxp_top.toml --only drc --seed 7`` and the same for
``signoff/cxp_top_1ghz.toml`` ran on the run's final top GDS, each with its
own ``--out``, once the top's closing stage (960 MHz) and its rounds
(1.0 GHz) had ended, beside the rest of the run:

.. code-block:: text

   cxp_top       PASS  drc          3 of 3 items passed, 3816 s
                         note: the deck ran on 188 of the die's 936 windows; --seed draws others
                         note: 51975 markers lie in 15 rules that stock blocks break too, and are not judged
   cxp_top_1ghz  PASS  drc          3 of 3 items passed, 4794 s
                         note: the deck ran on 188 of the die's 936 windows; --seed draws others
                         note: 51973 markers lie in 15 rules that stock blocks break too, and are not judged

The same draw on release 1.2's top flagged both cuts (section 3.1); the
die's outline and the number of windows are unchanged. The tops' own runs
(default draw) passed drc as well (``51486 markers lie in 14 rules that
stock blocks break too`` at 960 MHz). The window files of a run hold the
whole die's cell, so this record does not show from them which windows
were judged.

4.3 Release runs
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at all six configurations on the run's
build, each with its own ``--out``, in the second clone. The partitions'
four ran once their final databases had been written, beside the rest of
the run; their rows of ``runs/signoff.csv`` are release 1.2's, and the
run's own partition runs renewed them unchanged. The tops' ran after the
tops' own runs.

.. code-block:: text

   SIGNOFF PASS cxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cxp_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 7535 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 118 s
   PASS  drc          3 of 3 items passed, 7613 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cxp_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.2.1 is made from this run: SIGNOFF PASS at all six
configurations in the run's own runs and in the release runs, every own
check passing in both revisions, and the draw of seed 7 passing drc at
both tops. Its tag stands on a later commit whose changes since e345b73
are records and documents only.

4.4 Hand-off
~~~~~~~~~~~~

``make handoff`` in the run wrote the hand-off of both revisions
(``build/handoff/960`` and ``build/handoff/1ghz``). Against the hand-off
of the layout of 90a6156 (section 3.2), every LEF, Liberty, netlist and
SDC file has the same md5 sum, every SPEF file differs in its date line
alone, and every GDS file is equal by ``strmcmp`` (exit 0 at all six;
``strmcmp`` gave exit 1 with the two strap ends listed on the flow's top
GDS of runs 3.1 and 3.2). Release 1.2's hand-off is not kept in a build,
so it was not compared file by file.

4.5 Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``lock`` in the run's own sign-off runs (no lock beside that clone); it
  passed in every release run.
- The deck's rules outside the drawn windows, but for the via enclosure
  rules that ``make via-enclosure`` measures (pending row
  ``drc.windows.all``).
- The 5 nm part of V1.M1.EN.1 and the one-side enclosure rules, on any
  cut outside the drawn windows.

