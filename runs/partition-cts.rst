Partition clock trees
=====================

The clock trees of both partitions are built by the flow's tree builder
with the hooks ``cxp_cts_pre.tcl`` and ``cxp_cts_post.tcl``. The macro
clock pins are taken off the clock net before the tree is built. After
it, the branches behind clock gates are aligned, the root is padded to
the common insertion delay of 355 ps, and each macro clock pin gets its
own BUFx12 tapped from the tree about 60 ps ahead of the flops. Timing is
then repaired with the constraints read again. All figures are SS
arrivals with placement parasitics (M5 clock wire model), from the
``FLW`` lines of the CTS logs and ``reports/.../4_clock.rpt``.

1. Stock tree
-------------

The first tree, with the stock clustering, left the tracker's flops
between 276.5 and 369.0 ps. Grouping the flops by the clock gate above
them showed the cause. The flops on the ungated tree averaged 363 ps,
while the gated branches ranged from 282 ps (transmit queue slots) to
340 ps. The tree builder treats each clock gate as a macro sink and
clustered them in groups spanning up to 67 um, with an average sink wire
of 153 um on the gate tree.

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 67.2 um.
   [INFO CTS-0101]  Average sink wire length 153.18 um
   [INFO CTS-0036]  inserted 23 delay buffers

2. Fixes
--------

The macro clustering diameter was set to 20 um (``CTS_ARGS``), and the
post-tree hook inserts BUFx2 delay buffers ahead of each clock gate whose
branch is more than 8 ps earlier than the latest branch. A run with
``-balance_levels`` in addition gave exactly the same tree and was not
kept. The table below gives the arrivals at each step.

========================================  ==================  ==================
Step                                      cxp_tracker         cxp_slice
========================================  ==================  ==================
stock tree, flop arrivals                 276.5 to 369.0      279.6 to 366.8
clusters of 20 um                         285.5 to 324.6      not run alone
gated branches aligned, branch means      316.5 to 324.0      321.9 to 328.8
delay buffers ahead of gates              29                  82
root buffers to reach 355 ps              2                   2
final mean (min, max)                     364.8 (354.5, 390.5)  375.3 (366.0, 392.3)
macro clock pins                          306.4 to 314.5      310.9 to 326.5
========================================  ==================  ==================

Each root buffer adds about 22 ps, so the two partitions end 10 ps apart
above the 355 ps target. The top's trunk balances each partition pin to
its own view latency, which absorbs the difference. The slice figures
are from the netlist after the eviction-buffer change of section 3.

3. Slice setup after the tree
-----------------------------

With the tree in, the slice missed setup by 39.9 ps from the
``cmp_eb_index`` input to the eviction buffer's next-entry registers,
where the placed netlist had +0.16 ps. The capturing flop sat 60 ps
ahead of the mean arrival that the port budget counts from, before the
ungated branches were aligned, and the path held 17 cells after the
input.

.. code-block:: text

   Startpoint: cmp_eb_index[4] (input port clocked by clk)
   Endpoint: u_evict.alloc_index[5]$_SDFF_PP0_
   ...
                             -39.9   slack (VIOLATED)

The eviction buffer now finds the lowest clear entry from its registers
alone and lets the freed entry win only when its index is lower, so the
late index goes through a 7-bit compare. The new module was proved equal
to the previous one (Yosys ``equiv_make`` with ``equiv_simple`` and
``equiv_induct``, registers matched by name, 4,573 of 4,573 equivalence
cells proven at 48 entries), and the bench passes every run. One new
mutant survives: the range check on the free index stuck at 0, which
only moves the next allocation to another free entry.

After the change the slice met the tree's repair at +2.17 ps setup and
+8.21 ps hold (hold margin 10 ps), and the tracker at +10.83 ps and
+9.07 ps.

4. Not done
-----------

The macro tap lead is 40 to 64 ps where 60 ps was planned, since the
tap is chosen among existing tree nets in 5 ps bins. The skew inside
the ungated tree of each partition is not aligned. The insertion delay
at FF was not read here.
