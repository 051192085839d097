Tracker ECO round 2 of the 1.0 GHz revision
===========================================

1 Change
--------

Round 1 left one clock-gate enable 2.9 ps short in the ECO session,
``u_answer.g_slot[3].u_slot_gate.u_icg/ENA`` behind the ``rst`` input's
buffer tree, whose cells were all SLVT. Sizing was the next fix in cost,
so ``eco/cxp_tracker/round2.tcl`` runs ``repair_timing -sequence sizeup``
with an 8 ps margin on round 1's database and sign-off's extraction of it,
legalizes the resized cells with their overlapping neighbours (registers
and clock cells held), removes the wires of their nets and routes them
again. Sign-off of round 1, which finished later, showed that endpoint met
at +9.1 ps (``runs/eco-cxp_tracker-round1.rst``), so this round adds
margin rather than closing a miss. It is kept as the revision's final
tracker because it leaves 20.9 ps of setup for the top's flat timing.

.. code-block:: text

   ECO start    setup WNS    -2.9 ps  TNS     -2.9 ps  hold WNS    4.1 ps  SLVT  0.62%
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   ECO sized    setup WNS     8.2 ps  TNS      0.0 ps  hold WNS    4.1 ps  SLVT  0.62%
   ECO legalized 3 instances, 3 of them edited
   ECO 4 nets to route in detail
   [INFO DRT-0199]   Number of violations = 215.
   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0199]   Number of violations = 168.
   [INFO DRT-0199]   Number of violations = 0.
   ECO router markers 0

Three cells grew (one of the four resizes was undone by a later one), and
none moved. The detailed router still worked over the whole block for four
passes and 13 minutes at 3 threads. The round took 16 minutes under
``make eco-cxp_tracker ECO_THREADS=3``.

2 Sign-off
----------

``signoff run signoff/cxp_tracker_1ghz.toml -D round=round2 -j 3 --record``
gave SIGNOFF PASS with 29 checks.

.. code-block:: text

   pass slack:setup/func/SS: 0.020889 ns (at least 0), rst to u_answer.g_slot[3].u_slot_gate.u_icg/ENA
   pass slack:output_setup/func/SS: 0.071863 ns (at least 0), u_tx_queue.lnk_tx_valid$_SDFF_PP0_/QN to lnk_tx_valid
   pass slack:hold/func/FF: 0.005577 ns (at least 0), fwd_kind to capture_kind$_DFF_P_/D
   pass frozen:clock_tree: 0 changes
   pass equiv:registers: 1527 of 1527 registers' next states proved equal to the synthesised netlist
   pass goals:eco_touched_pct: 0.41658 (at most 4)
   SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares round 1 and round 2 (sign-off's figures).
``make eco-targets-cxp_tracker`` counts 39 resized cells of 9,362 (0.42%)
and 58 SLVT cells (0.62%), and passes.

==================================  ================  ================
Figure                              Round 1           Round 2
==================================  ================  ================
setup WNS, SS                       +9.1 ps           +20.9 ps
setup TNS, SS                       0                 0
hold, SS                            +27.5 ps          +26.7 ps
hold, FF                            +5.8 ps           +5.6 ps
worst slew (limit 320 ps)           313.6 ps (SS)     313.6 ps (SS)
cells added, removed, moved         0, 0, 0           0, 0, 0
cells resized                       37                39
share touched                       0.40%             0.42%
SLVT share                          0.62%             0.62%
router markers                      0                 0
frozen, equivalence                 pass, pass        pass, pass
DRC, LVS                            pass, pass        pass, pass
power at the workload               17.44 mW          17.44 mW
sign-off verdict                    FAIL (record)     PASS
==================================  ================  ================

3 Decisions on other starts
---------------------------

On the tracker of release 1.0 and on that of the whole run of 83afaed,
round 1 left at least 8.5 ps at SS, so this round sized no cell and routed
nothing (``runs/eco-cxp_tracker-round1.rst``, section 4).
