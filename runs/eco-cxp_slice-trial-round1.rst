Slice ECO round 1 of the 1.0 GHz revision
=========================================

1 Start and plan
----------------

The start is the routed 960 MHz slice of commit eee5819 (20,657 placed
standard cells, 226 of them SLVT), copied into ``build/eco/cxp_slice/start``
by ``make eco-cxp_slice-start``. It was timed at 1000 ps by sign-off itself,
``signoff run signoff/cxp_slice_1ghz.toml -D round=start --only
timing,frozen,placement,goals``. Sign-off extracts with the platform's
``rcx_patterns.rules`` and its own via resistances, one rule set for SS, TT
and FF, and writes ``parasitics/SS.spef`` and ``FF.spef`` under its run
folder. Every ECO round reads those files for the database it edits.

.. code-block:: text

   fail setup/func/SS: -0.02853 ns (at least 0), c_addr[21]$_DFF_P_/QN to u_evict.g_entry[42].u_gate.u_icg/ENA; 21 of 8109 endpoints miss, by 0.2946 ns in all
   fail output_setup/func/SS: -0.006471 ns (at least 0), u_fwd_fifo.head[1]$_SDFF_PP0_/QN to fwd_addr[4]; 5 of 135 endpoints miss, by 0.01363 ns in all

Hold (+2.1 ps at FF), slew, clocks, the SDC and the constraint checks
passed at 1000 ps. The failing endpoints fall into the groups in the table
below.

===========================================  =========  ==============  =======================
Endpoints                                    Count      Worst slack     Start of the paths
===========================================  =========  ==============  =======================
eviction-buffer entry clock-gate enables     14         -28.5 ps        ``c_addr[21]`` (C stage)
response FIFO entry clock-gate enables       4          -14.2 ps        ``c_addr[21]``
forward FIFO entry clock-gate enables        2          -9.2 ps         ``c_addr[17]``
``u_evict.choice[21]`` from ``cmp_valid``    1          -3.0 ps         input port
output ports ``fwd_addr[4]``, ``rsp_txn[*]`` 5          -6.5 ps         FIFO head registers
===========================================  =========  ==============  =======================

The register paths share one trunk. The compare address leaves
``c_addr[21]`` through four buffers (up to a fanout of 20), passes the tag
compare (AOI22, NAND2, NOR3, NOR2 and NAND3 gates, 8 cells), two BUFx24
fanout buffers and one AO21 per entry into the gate's enable. The worst
path holds 20 cells after the flop, 13 of them LVT. A Vt swap of an ASAP7
cell from LVT to SLVT gains about 15 to 25% of its delay with the same
layout, so swapping the trunk and the last gate of each endpoint (about 15
shared cells and 1 or 2 per endpoint, 40 to 60 cells) should recover the
28.5 ps. That is 0.3% of the start's cells against the 4% limit, and it
moves the SLVT share from 1.1% to about 1.4%. Sizing and buffering are
kept for what the swaps leave.

2 Round 1
---------

``eco/cxp_slice/round1.tcl`` reads the start with sign-off's SS and FF
parasitics and runs ``repair_timing -setup -sequence vt_swap
-setup_margin 5``. Its timing at the start equals sign-off's (-28.5 ps).

.. code-block:: text

   ECO start    setup WNS   -28.5 ps  TNS   -303.5 ps  hold WNS    1.8 ps  SLVT  1.09%
   [INFO RSZ-0051] Resized 38 instances: 0 up, 0 up match, 0 down, 38 VT
   ECO swapped  setup WNS     5.1 ps  TNS      0.0 ps  hold WNS    1.8 ps  SLVT  1.28%
   ECO 90 nets to route in detail

The resizer strips the detailed wires of every net on a swapped cell,
although the masters share their layout, so 90 nets had to be routed again.
The detailed router then worked on the whole block, from 800 violations
after its first pass to 0 after the fourth, in 35 minutes at 4 threads
(2 h 16 min of CPU). No cell moved, so fill stayed in place.

Sign-off (``make eco-signoff-cxp_slice-round1``) read -4.6 ps where the ECO
had predicted +5.1 ps, because the rerouted nets came out slower than their
old wires.

.. code-block:: text

   fail setup/func/SS: -0.004618 ns (at least 0), c_addr[21]$_DFF_P_/QN to u_evict.g_entry[42].u_gate.u_icg/ENA; 3 of 8109 endpoints miss, by 0.006891 ns in all
   pass output_setup/func/SS: 0.00331 ns (at least 0), u_fwd_fifo.head[0]$_SDFF_PP0_/QN to fwd_txn[9]

The run was stopped after the slack check had failed and bench and coverage
had passed, to free the cores for round 2. Gate-level simulation, mutants,
power, IR drop, DRC, clocks, SDC, exceptions, goals and record were not run
on this round. The table below compares the start and round 1 (sign-off's
figures, func mode).

==================================  ==============  ==============
Figure                              Start           Round 1
==================================  ==============  ==============
setup WNS, SS                       -28.5 ps        -4.6 ps
setup TNS, SS                       -308.3 ps       -6.9 ps
output setup, SS                    -6.5 ps         +3.3 ps
hold, SS                            +15.9 ps        +15.7 ps
hold, FF                            +2.1 ps         +1.9 ps
worst slew (limit 320 ps)           315.1 ps (FF)   315.1 ps (FF)
cells added, removed, moved         0               0, 0, 0
cells resized (Vt swaps)            0               38
share touched (eco_targets.py)      0               0.18%
SLVT share                          1.09%           1.28%
router markers                      0               0
frozen, equivalence                 not judged      pass, pass
routing, LVS                        pass            pass, pass
sign-off verdict                    FAIL            FAIL (slack)
==================================  ==============  ==============

The frozen check found no change in ports, pins, pin order, outline, logic
or clock tree. The touched share is the project's count
(``make eco-targets-cxp_slice``), because the sign-off run stopped before
its goals.
