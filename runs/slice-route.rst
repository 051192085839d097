Slice routing and first full sign-off
=====================================

The slice was taken from the eviction-buffer change (commit 338cbd0) and
the constraint change of commit f5dea35 to GDS with ``make slice-final``
at 4 threads, and signed off with ``signoff run signoff/cxp_slice.toml
-j 2``. Global routing had no overflow (M3 39% used, the most of any
layer) and left +0.43 ps setup after 59 hold buffers. Detailed routing
took 2,752 s with four other runs beside it and ended with 0 violations.

The run passed 26 checks, among them slack in both modes at every
corner, clocks, DRC, LVS, equivalence, IR drop and the gate-level bench.
The table below gives its main figures.

==============================  ======================================
Figure                          Value
==============================  ======================================
setup slack, func SS            +6.8 ps
hold slack, FF                  +3.2 ps
setup slack, shift SS           +2,426 ps
clock latency, skew             330 ps, 44 ps
port register skew              24.7 ps (limit 52.1 ps)
clock pin slew                  27.1 ps (limit 60 ps)
utilization                     54.8%
placed cells                    19,929
static IR drop                  0.37% (limit 1.5%)
power, workload at TT           27.7 mW
DRC                             0 violations
==============================  ======================================

It failed ``electrical`` on two counts:

.. code-block:: text

   fail slew/func/SS: 52 pins over; worst u_evict.g_entry[27].stored[13]$_DFF_P_/SE 0.3534 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan outputs are buffered by the stitch from commit 92ca312 on, and
the slice was placed and routed again with it. The slews are on the scan
enable branches of the eviction-buffer entries. The flow's repair at
global route used a 20% slew margin and did not see them, and a check in
a session with the SS view alone and the flow's own SPEF read 327 ps at
the same pin. In the flow's two-corner sessions the extraction annotates
one corner only, which hides the slow corner's slews.

A repair of the routed database was tried on a copy: extraction read
back into both corners, ``repair_design`` at a 15% margin (it found the
353 ps pin and inserted two buffers in one net), then incremental routing
of the touched nets. The incremental global route produced guides for
every net, and detailed routing started over on the whole block with
about 280,000 violations at 40%. The run was stopped after 13 minutes
and is not part of the flow. The slews stay open in the pending list.

Hold at FF is +3.2 ps in the block, below the 4 to 6 ps that flat timing
is expected to lose against a block alone.

Rerun with buffered scan outputs
--------------------------------

The slice was placed and routed again from the stitch of commit 92ca312,
with the same settings otherwise. Sign-off then passed (SIGNOFF PASS, 27
checks). The worst slew was 288.5 ps on a scan enable pin of a bank
queue entry, under the 320 ps limit, so the slews that failed before were
not cured by a change aimed at them but by the new placement. They stand
40 ps from the limit, and the one-corner extraction that hid them from the
flow's repair is still in the flow. The table below compares the runs.

==============================  ===============  ===============
Figure                          first run        rerun
==============================  ===============  ===============
setup slack, func SS            +6.8 ps          +1.4 ps
hold slack, FF                  +3.2 ps          +5.5 ps
worst slew, SS                  353.4 ps         288.5 ps
port register skew              24.7 ps          27.2 ps
utilization                     54.8%            55.1%
placed cells                    19,929           20,406
DRC                             0                0
verdict                         FAIL             PASS
==============================  ===============  ===============
