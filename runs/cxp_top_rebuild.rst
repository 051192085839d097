Top rebuilt on the routed partitions' views
===========================================

1 Inputs
--------

The top was placed, clocked and routed again with ``make top-place``,
``make top-cts``, ``make top-route`` and ``make top-gds`` (all with
``VIEW_STAGE=6_final``, 6 threads), on the views of the routed partitions
of commit 92ca312 in the working build, after the sign-off run of the top
of commit cb27e62 (``runs/cxp_top_signoff.rst``) had failed slack, clocks,
electrical, gate-level simulation and routing. The clock and placement
steps of each change are in ``runs/cxp_top_clock.rst`` section 5 and
``runs/cxp_top_place.rst`` section 6.

2 Changes, each from a report
-----------------------------

===========================================  =============================================
Miss (report)                                Change (commit)
===========================================  =============================================
slice assertions fire from a random start    checks armed once the reset is seen,
(gatesim)                                    simulation only (e3dc0f1); bench judges no
                                             response within the reset lag (f67b367)
scan port buffers 176 um from their ports,   scan ports in the free south-edge spans and
902 ps of slew (electrical)                  port buffers moved to their ports before
                                             legalization, with repeaters (f67b367,
                                             751660f)
clock pin slew 341 ps, 930 ps insertion      one tap per free area, leaf delays ahead of
(clocks)                                     the leaf drivers, balance bounds wider than a
                                             buffer step (f67b367, b603515)
485 ps slews on reset and test wires along   those ports beside their logic in the tracker
the south edge under the slices (global      channel, chain 39's ports beside the AHB
route)                                       registers (7c151b7)
slews up to 465 ps on the merged forward     repair at global route, no gate cloning, 20%
bus, driven by INVx1 (6_report)              slew and capacitance margins (7c151b7)
slice port registers 54 ps before the top's  top registers aimed 7 ps under the views'
mean (clock report)                          latest register (7c151b7)
hold -24 ps on the top chains' first scan    delay pads (18fe179)
inputs, -48.8 ps on rst_n in shift (flat)
204 nets without parasitics (sign-off)       names without bare brackets; ``make
                                             top-names`` on the routed database (25bccc9)
===========================================  =============================================

3 Routed top
------------

The database was built with the flow of commit 5e87aa2 (the names of
25bccc9 applied by ``make top-names``, 190 nets and 190 instances renamed;
layout unchanged). Global route had no overflow (6.35% of resources used)
and took 424 s with its repair (32 slew misses, 7 buffers, 104 hold
buffers); detailed routing ended its sixth iteration with one marker (M3
spacing of VDD and ``slice_rsp_txn[53]`` at (66.44, 175.75) um) in 907 s.
The flow's final report reads setup -0.00 ps and 4 slew pins. The top has
10,671 own cells (10,360 before).

Flat timing (``make flat-sta STAGE=6_final``, flow SPEF, before the
renaming), in ps:

.. code-block:: text

   mode   corner   setup WNS   ends   hold WNS   ends
   func   SS            22.7      0       -0.3      1
   func   FF           203.9      0       -5.6     21
   shift  SS          3785.2      0       -0.3      1
   shift  FF          3966.5      0       -5.6     21

The 21 hold ends at FF are the slice response FIFO outputs into the top's
response buffers (-4.7 ps from ``u_slice0``, 15 ends; -2.2 ps from
``u_slice2``, 4 ends) and the scan shift path from ``u_request.fill_accepted`` to ``u_ahb.local_increment[0]/SI``. At
cb27e62 the same run read setup -32.5 ps and hold -44.9 ps at 660 ends.

Clock report (``make clock-report STAGE=6_final``): the partitions' port
registers lie within -25.7 ps and +36.3 ps of the top's mean at SS and FF
(window 52.1 ps), and the report passes; at cb27e62 the partition taps had
been delayed 12 buffers each and the insertion was 930 ps.

``make check-targets`` and ``make check-floorplan`` on the routed
databases pass every item but the instance count (101,602 against
126,000, pending); the keep-out item, which failed at cb27e62 on the clock
pin, passes. ``make scan-sim STAGE=6_final`` (52 chains) and ``make
xcheck STAGE=6_final`` pass on the netlists written before the renaming.

4 Sign-off run
--------------

``signoff run signoff/cxp_top.toml -j 2`` on the renamed database, with
the pending rows of commit 5e87aa2 (their texts still those of cb27e62),
reported per check:

.. code-block:: text

   PASS  lock, size, structure, grid, design, equiv, crossings, placement,
         macros, power, parasitics, corners, lvs, constrained, exceptions,
         sdc, ir, rtl, coverage, bench
   PASS  gatesim      22 of 22 items passed (random starts and all ones, synthesized and final netlists)
   OPEN  electrical   slew/func/SS: 4 pins over; worst output577/A 0.3898 ns (at most 0.32), input387/A 0.3377 ns
   OPEN  slack        hold/func/TT: -0.002403 ns, u_request.fill_accepted$_SDFF_PP0_/QN to
                      u_ahb.local_increment[0]$_SDFF_PN0_/SI; 1 of 3514 endpoints (SS -0.3 ps, FF -2.2 ps);
                      every setup, recovery, removal, gating and pulse-width item passes
   OPEN  clocks       slew/func/TT: 94.434 ps (at most 60), u_ahb.back_inv_increment[2]$_SDFF_PN0_/CLK;
                      5 of 1417 pins over; port skew passes at every corner
   OPEN  routing      rules/Metal_Spacing/M3: VDD and slice_rsp_txn[53] at 66.442 175.770 um

   PASS  mutants      2 of 2 items passed (survivors 3, 21 and 98 as before)
   PASS  drc          3 of 3 items passed (188 of 936 windows)
   FAIL  levels       cxp_slice and cxp_tracker: report.json says PASS, but changed since:
                      rtl/cxp_slice_bank_queue.sv, rtl/cxp_slice_fifo.sv, rtl/cxp_slice_evict_buffer.sv, rtl/cxp_slice.sv
   FAIL  record       setup_slack_ns 0.017372, recorded as -0.04594; hold_slack_ns -0.002403,
                      recorded as -0.024398; power_mw not in runs/signoff.csv
   SIGNOFF FAIL cxp_top (not signed off): 24 passed; failed: levels, record;
                open: routing, slack, clocks, electrical

Setup at SS is +17.4 ps. ``levels`` fails because the partitions' sign-off
reports in this build predate the simulation-only change of the slice's
checks (commit e3dc0f1); the partition netlists are those of 92ca312, and
their sign-off was not run again in this build. ``record`` compares with
the figures that the whole ``make signoff`` run wrote for its own top. A
run of the DRC group alone (``--only drc -j 10``) on the same database also
passed.

The misses against cb27e62: setup -32.5 ps -> passes; hold -31.1 ps at 60
endpoints -> -2.4 ps at 1; clock pin slew 340.8 ps at 124 pins -> 94.4 ps
at 5; slew 902 ps at 145 pins -> 390 ps at 4; gate-level simulation from
random starts fail -> pass; the clock pin's short in the keep-out -> gone,
one spacing marker in the spine instead.

5 Rebuild check of the naming
-----------------------------

A fresh clone at commit 12bf7ae, with the routed partition databases of
92ca312 copied in, ran ``make top-place`` and ``make top-cts``
(``VIEW_STAGE=6_final``, 6 threads; the views were written again from those
databases). The clock tree came out as in the signed-off build (337 leaf
delay buffers, 12 hold pads, 1,397 hold buffers, top registers at 635.2 ps
mean from 614.8 to 651.6 ps), and ``4_cts.odb`` holds no net name with a
bare bracket, so ``make top-names`` would rename nothing there. The run
did not go on to routing.
