Slice ECO round 1 of the 1.0 GHz revision
=========================================

1 Start and plan
----------------

The start is the routed 960 MHz slice of the whole run of ebf68ec
(``build/flow/cxp_slice/results/asap7/cxp_slice/base``, 20,791 placed
standard cells, 844 of them SLVT), copied by ``make eco-cxp_slice-start``
with ``ECO_SLICE_START`` pointing at that run's results. The whole run of
e031d18 rebuilt the partitions with the same DEF and netlist (md5 of
``6_final.def`` and ``6_final.v`` equal), so the start is also that
commit's slice. Sign-off extracted the start (``--only parasitics``), and
an ECO session read its SS and FF files and timed the start at 1000 ps.

.. code-block:: text

   ECO start    setup WNS    -5.4 ps  TNS    -35.3 ps  hold WNS    4.9 ps  SLVT  4.06%
   PLAN failing endpoints 14
   PLAN group reg-to-out 14
   PLAN cells on failing paths 65: L 17 SL 48

Every failing endpoint is a forward output (``fwd_addr``, ``fwd_txn``,
``fwd_src``), launched by ``u_back_inv_queue.head[1]`` or
``u_fwd_fifo.out_valid``. The worst path has 71 ps of clock-to-output in
the LVT scan flop, then two BUFx10 fanout buffers with 20 and 27 ps of
wire to their far pins, the head mux (OAI21, AO21) and the output buffer.
Its combinational cells were already SLVT. The plan was Vt swaps of the
17 LVT cells and of the two launching flops, about 20 cells or 0.1% of
the start, with sizing kept for what the swaps leave.

2 Round 1
---------

``eco/cxp_slice/round1.tcl`` chooses the swaps in an ECO session on
sign-off's parasitics (``eco/common/setup_swaps.tcl``). The resizer's Vt
swaps come first (``repair_timing -sequence vt_swap``, 8 ps margin), and
the registers that launch a path still under the margin then go to SLVT,
since the resizer does not swap registers. ``eco/common/apply_swaps.tcl``
makes the listed swaps on the routed database with ``swapMaster`` in a
second session. The ASAP7 Vt flavours share their layout, so no wire was
removed and nothing was routed again. The round of the trial slice had
let the incremental global route strip the swapped cells' nets, and
detailed routing then stopped with DRT-1231 on untouched flops after
20 minutes.

.. code-block:: text

   [INFO RSZ-0051] Resized 97 instances: 0 up, 0 up match, 0 down, 97 VT
   ECO swapped  setup WNS    -5.6 ps  TNS    -21.0 ps  hold WNS    4.9 ps  SLVT  4.53%
   ECO pass 1: 3 launching registers to SLVT
   ECO pass 2: 2 launching registers to SLVT
   ECO registers setup WNS     2.6 ps  TNS      0.0 ps  hold WNS    4.9 ps  SLVT  4.55%
   ECO 102 Vt swaps made, wires kept
   ECO nets without wires 0

The round took 6 minutes under ``make eco-cxp_slice ECO_THREADS=4``, GDS
included. ``make eco-targets-cxp_slice`` counted 102 resized cells and
946 SLVT cells (4.55%) and passed.

3 Sign-off
----------

``signoff run signoff/cxp_slice_1ghz.toml -D round=round1 -j 3 --record``
gave SIGNOFF PASS with 29 checks. Setup came out 4.5 ps better than the
ECO session had read, because sign-off times the registers with its own
copy of the sequential Liberty.

.. code-block:: text

   pass slack:setup/func/SS: 0.008075 ns (at least 0), c_addr[26]$_DFF_P_/QN to u_fwd_fifo.g_entry[1].u_gate.u_icg/ENA
   pass slack:output_setup/func/SS: 0.007055 ns (at least 0), u_fwd_fifo.head[0]$_SDFF_PP0_/QN to fwd_addr[1]
   pass slack:hold/func/FF: 0.006183 ns (at least 0), u_evict.g_entry[42].stored[3]$_DFF_P_/QN to u_evict.g_entry[17].stored[25]$_DFF_P_/SI
   pass frozen:clock_tree: 0 changes
   pass equiv:registers: 3929 of 3929 registers' next states proved equal to the synthesised netlist
   pass goals:eco_touched_pct: 0.49069 (at most 4)
   SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares the start (ECO session on sign-off's
extraction) with round 1 (sign-off).

==================================  ================  ================
Figure                              Start             Round 1
==================================  ================  ================
setup WNS, SS                       -5.4 ps           +7.1 ps (output)
setup TNS, SS                       -35.3 ps          0
hold, SS                            not read          +18.5 ps
hold, FF                            +4.9 ps           +6.2 ps
worst slew (limit 320 ps)           not read          273.4 ps (FF)
cells added, removed, moved         0                 0, 0, 0
cells resized (Vt swaps)            0                 102
share touched                       0                 0.49%
SLVT share                          4.06%             4.55%
router markers                      0                 0 (not routed)
frozen, equivalence                 not judged        pass, pass
DRC, LVS                            not run           pass, pass
power at the workload               not run           28.4 mW
sign-off verdict                    not run           PASS
==================================  ================  ================

4 Not done
----------

The start itself was not signed off at 1000 ps, so its figures are the
ECO session's.

5 Decisions on other starts
---------------------------

The round script names no cell, so the round decides its edits from the
start it is given. The resizer picks the Vt swaps on the failing paths up
to 8 ps above zero at SS, the registers that launch a path still under
8 ps go to SLVT (at most three passes), and ``make eco-cxp_slice`` then
times the result in both modes at both corners and adds a closing pass
only for a miss (``scripts/eco_close.sh``). The swaps above were chosen by
the earlier session, which read the slice's outputs 4.4 ps worse than
sign-off (``runs/eco-stage-timing.rst``). The table below gives the round
on two other starts, with the timing of the stage's own sessions.

=================================  ==================  ====================
Start                              Release 1.0 slice   Whole run of 83afaed
=================================  ==================  ====================
setup SS at start                  -0.9 ps             -3.5 ps (7 endpoints)
Vt swaps, registers among them     36                  52, 3
setup SS, hold FF after the round  +7.1 ps, +3.8 ps    +7.0 ps, +3.8 ps
closing passes                     none                none
touched, SLVT                      0.17%, 4.23%        0.25%, 3.03%
=================================  ==================  ====================
