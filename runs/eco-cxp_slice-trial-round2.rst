Slice ECO round 2 of the 1.0 GHz revision
=========================================

1 Change
--------

Round 1 left three endpoints at -4.6 ps in sign-off, on the clock-gate
enables of the eviction buffer behind ``c_addr[21]``, because the 90 nets
that the router drew again came out about 10 ps slower than the ECO had
read from their old wires. Vt swaps were still the cheapest fix, so
``eco/cxp_slice/round2.tcl`` repeats them on round 1's database and
sign-off's extraction of it, with a setup margin of 15 ps in place of 5.
Its timing at the start equals sign-off's (-4.6 ps, -6.9 ps).

.. code-block:: text

   ECO start    setup WNS    -4.6 ps  TNS     -6.9 ps  hold WNS    2.5 ps  SLVT  1.28%
   [INFO RSZ-0051] Resized 131 instances: 0 up, 0 up match, 0 down, 131 VT
   ECO swapped  setup WNS    15.1 ps  TNS      0.0 ps  hold WNS    2.5 ps  SLVT  1.91%
   ECO 284 nets to route in detail
   [INFO DRT-0199]   Number of violations = 0.
   ECO router markers 0

Detailed routing again worked on the whole block (754, 212, 207, 1 and 0
violations over five passes) and took 38 minutes at 4 threads. No cell
moved or grew, so fill, placement and the clock tree are those of the
start. The whole round, GDS included, took 42 minutes under
``make eco-cxp_slice``.

2 Sign-off
----------

``make eco-signoff-cxp_slice-round2`` passed every timing check at 1000 ps,
with 15 ps of setup left where the ECO had predicted 15.1 ps.

.. code-block:: text

   pass setup/func/SS: 0.015186 ns (at least 0), c_addr[34]$_DFF_P_/QN to u_fwd_fifo.g_entry[3].u_gate.u_icg/ENA
   pass output_setup/func/SS: 0.009301 ns (at least 0), u_fwd_fifo.head[0]$_SDFF_PP0_/QN to fwd_src[6]
   pass hold/func/FF: 0.004593 ns (at least 0), snp_addr[18] to u_queue1.g_entry[1].stored[55]$_DFF_P_/D
   pass eco_touched_pct: 0.81812 (at most 4)

The table below compares the start, round 1 and round 2 (sign-off's
figures, func mode).

==================================  ==============  ==============  ==============
Figure                              Start           Round 1         Round 2
==================================  ==============  ==============  ==============
setup WNS, SS                       -28.5 ps        -4.6 ps         +15.2 ps
setup TNS, SS                       -308.2 ps       -6.9 ps         0
output setup, SS                    -6.5 ps         +3.3 ps         +9.3 ps
hold, SS                            +15.9 ps        +15.7 ps        +15.7 ps
hold, FF                            +2.1 ps         +1.9 ps         +1.9 ps
worst slew (limit 320 ps)           315.1 ps (FF)   315.1 ps (FF)   315.9 ps (FF)
cells added, removed, moved         0               0, 0, 0         0, 0, 0
cells resized (Vt swaps)            0               38              169
share touched                       0               0.18%           0.82%
SLVT share                          1.09%           1.28%           1.91%
router markers                      0               0               0
frozen, equivalence                 not judged      pass, pass      pass, pass
DRC, LVS                            not run         not run, pass   pass, pass
sign-off verdict                    FAIL            FAIL (slack)    FAIL (see below)
==================================  ==============  ==============  ==============

The cell counts and shares are cumulative against the start.
``make eco-targets-cxp_slice`` counts the same 169 resized cells (0.82% of
20,657) and 395 SLVT cells (1.91%). Sign-off's goal gives 0.818%.

3 What failed
-------------

Five checks failed or could not run, none of them on the ECO's edits:

.. code-block:: text

   fail outputs: 86 of 127 outputs differ from the RTL: fwd_eb_valid, fwd_inv, fwd_kind, fwd_req, credit[0] and 81 more
   fail synth/test=fill_pass+turns_victims+turns_snoops+queues_full+queues_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 373: fill_pass: fab_fill_ready low with 8 of 16 fills offered
   error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 1.042 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload)
   error run: runs/signoff.csv has no row for cxp_slice_1ghz: run once with --record, and commit it

``rtl`` and ``gatesim`` compare the start's netlist with the present RTL
and bench, which already carry the back-invalidate queue. The synthesized
netlist of the start fails the new bench exactly as the final one does,
and ``equiv`` proves the final netlist equal to the start's synthesized
netlist, so both failures belong to the start and clear once the rounds
run on a slice database with the queue. ``power`` and ``ir`` had no
workload at the revision's period. The configuration now passes the bench
``+period_ns=1.0`` for the power workload, and a run of those two checks
alone on round 2 (``--only power,ir``) passed them: 28.5 mW against
27.9 mW at 960 MHz, and 0.39% of static drop against the 1.5% limit. ``record`` needs a row of the
revision in the sign-off figures, which is written by a recorded run.
