Tracker ECO round 1 of the 1.0 GHz revision
===========================================

1 Start and plan
----------------

The start is the routed 960 MHz tracker of the whole run of ebf68ec (9,362
standard cells, 21 of them SLVT), copied by ``make eco-cxp_tracker-start``
with ``ECO_TRACKER_START`` pointing at that run's results. The whole run of
e031d18 rebuilt it with the same DEF and netlist. Its 1.0 GHz
configuration is ``signoff/cxp_tracker_1ghz.toml``, with
``constraints/cxp_tracker_1ghz_func.sdc`` (the 960 MHz shares of 50% in and
70% out at 1000 ps). An ECO session on sign-off's extraction of the start
read the following at 1000 ps.

.. code-block:: text

   ECO start    setup WNS   -12.3 ps  TNS   -183.8 ps  hold WNS    4.1 ps  SLVT  0.22%
   PLAN failing endpoints 29
   PLAN group in-to-reg 29
   PLAN cells on failing paths 62: SL 4 L 58

Every failing path starts at an input pin. 26 end at the ``available``
registers of ``u_free_map`` and three at clock-gate enables
(``u_tx_queue.u_out_gate``, ``u_capture_gate``, ``u_answer.g_slot[3]``).
The worst runs from ``rst`` through its buffer tree (INVx4 at 82 ps, two
BUFx fanout stages) to the gate enable. 58 of the 62 cells on these paths
were LVT, so Vt swaps of about 40 cells (0.4%) were planned first.

2 Round 1
---------

``eco/cxp_tracker/round1.tcl`` is the slice's swap round: the resizer's Vt
swaps on sign-off's parasitics with an 8 ps margin, then SLVT launching
registers (none here, since every path starts at a pin), and
``eco/common/apply_swaps.tcl`` makes the 37 swaps on the routed database
with every wire kept.

.. code-block:: text

   [INFO RSZ-0051] Resized 37 instances: 0 up, 0 up match, 0 down, 37 VT
   ECO swapped  setup WNS    -2.9 ps  TNS     -2.9 ps  hold WNS    4.1 ps  SLVT  0.62%
   ECO 37 Vt swaps made, wires kept

The ECO session left ``u_answer.g_slot[3].u_slot_gate.u_icg/ENA`` at
-2.9 ps, on the reset tree, whose cells were all SLVT by then. Round 2 was
started on that reading. Sign-off of round 1, run beside it, found the
same endpoint met:

.. code-block:: text

   pass slack:setup/func/SS: 0.009115 ns (at least 0), rst to u_answer.g_slot[3].u_slot_gate.u_icg/ENA
   pass slack:hold/func/FF: 0.005834 ns (at least 0), fwd_kind to capture_kind$_DFF_P_/D
   pass frozen:clock_tree: 0 changes
   pass goals:eco_touched_pct: 0.39521 (at most 4)
   fail record:eco_touched_pct: 0.39521, recorded as 0.41658 (within 0.00833)
   SIGNOFF FAIL cxp_tracker_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ECO session and sign-off differ by 12 ps at this clock-gate enable and
by 5.5 ps at the slice's. Both read the same parasitics, so the difference
lies in the gate's setup arc, which sign-off takes from its own copy of the
sequential Liberty. It was not traced further. The only failing check is
``record``, which compares with the figures that round 2's sign-off had
recorded by then.

3 Figures
---------

The table below compares the start (ECO session) with round 1 (sign-off,
``signoff run signoff/cxp_tracker_1ghz.toml -D round=round1 -j 2``).

==================================  ================  ================
Figure                              Start             Round 1
==================================  ================  ================
setup WNS, SS                       -12.3 ps          +9.1 ps
setup TNS, SS                       -183.8 ps         0
hold, SS                            not read          +27.5 ps
hold, FF                            +4.1 ps           +5.8 ps
worst slew (limit 320 ps)           not read          313.6 ps (SS)
cells added, removed, moved         0                 0, 0, 0
cells resized                       0                 37 (Vt swaps)
share touched                       0                 0.40%
SLVT share                          0.22%             0.62%
router markers                      0                 0 (not routed)
frozen, equivalence                 not judged        pass, pass
DRC, LVS                            not run           pass, pass
sign-off verdict                    not run           FAIL (record only)
==================================  ================  ================

4 Decisions on other starts
---------------------------

The round script names no cell. The resizer picks the swaps on whatever
start it is given, up to 8 ps above zero at SS, and round 2 sizes only what
round 1 leaves under that margin. ``make eco-cxp_tracker`` then times the
last round in both modes at both corners and adds a closing pass only for a
miss (``scripts/eco_close.sh``). The table below gives the rounds on two
other starts, with the timing of the stage's own sessions.

=================================  ====================  ====================
Start                              Release 1.0 tracker   Whole run of 83afaed
=================================  ====================  ====================
setup SS at start                  -0.3 ps               -5.1 ps (20 endpoints)
round 1, Vt swaps                  4                     4
round 2, cells sized               0                     0
setup SS, hold FF after round 2    +9.2 ps, +5.8 ps      +8.5 ps, +7.4 ps
closing passes                     none                  none
touched, SLVT                      0.04%, 0.27%          0.04%, 0.36%
=================================  ====================  ====================
