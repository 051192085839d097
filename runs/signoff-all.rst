Whole sign-off from a clean checkout (make signoff)
===================================================

1 Run
-----

``make signoff RECORD=1 THREADS=4`` (``scripts/signoff_all.sh``) ran once in
a fresh clone with an empty ``build/``, started at commit f67b367. Before
its top stage began, the clone was moved on to commit b603515, whose changes
lie in ``flow/cxp_top/`` only (pin regions, port buffers, clock taps), so
the partitions were built from the same inputs at both commits. It rebuilt
every level from RTL to GDS, wrote the hand-off views, ran the sign-off
command at every level and the project's own checks, and renewed
``runs/signoff.csv`` (committed with this record). It ended with exit
status 2 and three failed steps. The summary (``build/signoff/all/summary.txt``):

.. code-block:: text

   PASS  tracker_final  (1370 s)
   PASS  slice_final  (3375 s)
   PASS  top_place  (307 s)
   PASS  top_gds  (1646 s)
   PASS  handoff  (44 s)
   PASS  scan_sim  (183 s)
   PASS  xcheck  (49 s)
   PASS  flat_sta  (300 s)
   FAIL  clock_report  (94 s), see build/signoff/all/clock_report.log
   PASS  check_targets  (14 s)
   PASS  check_floorplan  (14 s)
   PASS  signoff_cxp_tracker  (880 s)  SIGNOFF PASS cxp_tracker: 27 passed; ...
   FAIL  signoff_cxp_slice  (1380 s)  SIGNOFF FAIL cxp_slice (not signed off): 25 passed; failed: slack, electrical; ...
   FAIL  signoff_cxp_top  (5343 s)  SIGNOFF FAIL cxp_top (not signed off): 21 passed; failed: routing, power, ir, parasitics, levels; open: slack, clocks, electrical; ...

``flat_sta`` and ``check_targets`` pass as steps because their misses stand
in ``signoff/pending`` (flat hold -34.6 ps at SS and the instance count).
Other runs shared the machine, so the times are long: the top's mutants
took 4,396 s and its DRC 5,340 s.

2 Verdicts
----------

``cxp_tracker``: SIGNOFF PASS with 27 checks, setup +18.8 ps and hold
+7.6 ps, the figures of the earlier build, so the tracker rebuilds exactly
from the committed files at 4 threads.

``cxp_slice``: SIGNOFF FAIL. The rebuild differs from the database of
commit 92ca312 that was signed off (16,959 synthesized cells against
16,720; the slice's RTL changed since only in simulation-only checks):

.. code-block:: text

   fail setup/func/SS: -0.004295 ns, c_addr[28]$_DFF_P_/QN to u_fwd_fifo.g_entry[1].u_gate.u_icg/ENA; 1 of 8109 endpoints
   fail output_setup/func/SS: -0.000139 ns, u_fwd_fifo.head[0]$_SDFF_PP0_/QN to fwd_addr[19]
   fail slew/func/SS: 50 pins over; worst u_queue1.g_entry[3].stored[0]$_DFF_P_/SE 0.3689 ns (at most 0.32)

The slews are on scan-enable branches, as in the slice's first routed run
(``runs/slice-route.rst``): the flow's 20% slew margin does not cover the
routed length of those branches. Section 4 gives the settings that passed.

``cxp_top``: SIGNOFF FAIL with 21 checks passed (DRC, LVS, equivalence,
gate-level simulation from random starts, 22 of 22, mutants, coverage). It
failed parasitics (204 nets without extracted parasitics: the clock
post-script named its delay buffers with bare brackets, which extraction
reads as bus bits), and with them power and IR drop, which stopped on a
net name; levels (the slice's report says FAIL); routing only on a pending
row under which nothing failed any more. Open under pending rows: setup
-45.9 ps at SS inside ``u_request`` (9 endpoints), hold -24.4 ps on the
first scan inputs of the top's chains, clock pin slew 87.2 ps at 2 pins,
and slew up to 465 ps at 42 pins (the merged forward bus driven by INVx1
cells, which the flow's repair did not see without a slew margin at the
top).

Own checks: the clock report failed the cross-level window at SS
(``u_slice2`` port registers 54.4 ps before the top's mean, window
52.1 ps); flat timing had setup -45.9 ps and hold -34.6 ps at SS, with the
slice response crossings at -1.4 ps (FF); scan shift (52 chains) and the
four-state run passed.

3 What followed
---------------

Each top miss above led to a change that was built and checked on the
partitions of commit 92ca312 (``runs/cxp_top_rebuild.rst``): reset and test
ports beside their logic, repair at global route with slew margins, the
top's registers balanced to the slices' port-register mean, hold pads on
the chain starts and the reset synchronizer, and names without bare
brackets.

4 Slice with wider margins
--------------------------

The slice was built again from a clean clone at 4 threads with a slew
margin of 30% and a setup margin of 10 ps (``flow/cxp_slice/config.mk``),
and signed off alone. The figures are in ``runs/cxp_top_rebuild.rst``
section 5.
