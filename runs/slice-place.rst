Slice placement
===============

The slice was taken from RTL through detailed placement and setup repair
with ``make slice-place`` at 4 threads (``EB_ENTRIES`` 48). Timing is at SS
with scan flops, the RTL's clock gates, 5% derates, 10% on the macros and
31.3 ps of setup uncertainty, with ideal clocks and estimated wires. Hold,
the clock tree and routing were not run.

Synthesis gave 16,392 cells (3,745 flops, 67 clock gates) and 2,185 um2 of
cells beside 5,618 um2 of macros. On the first 89.208 um outline the placed
block reached 56.0%, over the 54% target, so the outline grew to
93.906 x 172.8 um. The table below compares the two runs.

=======================  ===============  ===============
Figure                   89.208 um        93.906 um
=======================  ===============  ===============
instances                18,753           19,062
standard cell area       2,652 um2        2,648 um2
utilization              56.0 %           53.2 %
setup WNS                -0.84 ps         +0.16 ps
setup TNS                -1.46 ps         0
SLVT share               3.2 %            2.8 %
=======================  ===============  ===============

The worst endpoints of the final run are port paths, which sit on the
partition budgets:

.. code-block:: text

   u_evict.alloc_index[1]$_SDFF_PP0_/D   980.44  980.27   0.16 (MET)
   fwd_txn[18] (output)                  281.18  280.53   0.65 (MET)

The first starts at ``cmp_eb_index`` (input delay 521 ps) and runs through
the eviction buffer's free decode and next-entry choice into
``u_evict.alloc_index``, 465 ps of logic. The second leaves
``u_fwd_fifo.head`` through the 4:1 head multiplexer to the pin. The worst
register-to-register path has 41 ps: ``c_addr`` through the eviction-buffer
match and the forward decision into ``fwd_credit``, where the weakly
buffered ``c_addr`` fanout to 48 entries takes 244 ps.

The early sign-off run on ``3_place.odb`` first passed lock, placement
(taps), exceptions and constrained, and failed sdc only because the
configuration had no ``[[timing.port]]`` entry for the partition budgets,
driver and load. With those entries in the configuration it ends in
SIGNOFF PARTIAL with all five checks passed. The full stage times were 14 s for synthesis, 1.5 min for
the floorplan and 5 min for placement.
