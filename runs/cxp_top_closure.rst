Top closure: shift hold, router cap, clock leaves, long wires, legalization
==========================================================================

This record gives the causes found and the flow changes made for the top's
misses of the routed top of commit 5e87aa2 (``runs/cxp_top_rebuild.rst``),
with the figures of the runs that judged them. The runs of sections 1 to 5
were made in two builds: an experiment clone on the routed partitions of
commit 92ca312 (placement, CTS and routing at 6 threads), and the working
build on the routed partitions with the back-invalidate queue (flow inputs
of commit df46727, 6 threads). Neither build was kept. The whole sign-off
run from a clean checkout (``runs/signoff-closure.rst``) gives the figures
of the committed flow.

1 Hold buffers on the shift paths
---------------------------------

Cause. The top's chains were stitched by location at global placement,
before the tree existed. After CTS, adjacent flops of one chain hung on
different leaf nets: 1,154 leaf changes along the chains, each a shift
path from one leaf to another whose clock arrivals differ by up to the
leaf skew, and hold repair put 1,397 buffers in at CTS.

Change (commit 402f460, ``flow/cxp_top/cxp_top_cts_post.tcl``). After the
tree is built, each chain is walked leaf by leaf: the flops of a chain are
ordered first by the leaf net that clocks them, then by location within
the leaf, and stitched again in that order, keeping the chain's ports and
length.

===============================  ============  =================
Figure                           Before        After
===============================  ============  =================
leaf changes along the chains    1,154         169 (experiment),
                                               172 (working build)
hold buffers at CTS              1,397         385 (163 on shift
                                               paths), 436 in the
                                               working build
hold buffers at global route     not recorded  18 (working build)
===============================  ============  =================

2 Router stopped early
----------------------

Cause. ``DETAILED_ROUTE_END_ITERATION = 6`` stopped the router on one M3
spacing marker between VDD and ``slice_rsp_txn[53]`` in the spine. With the
partition grid's 0.6 um halo and the port buffers at their ports (section
4), the router converged by itself.

Change (commit df46727). The cap was removed. The experiment run reached
1 marker at its 5th iteration and none at its 7th, in 15.5 minutes at 6
threads; the working build's top ended detailed routing with 0 markers.

3 Clock pin slew at the AHB counters
------------------------------------

Cause. The tree builder's sink clusters had no bound on their diameter,
and one leaf net of the east area (``clknet_3_5__leaf_clk_tap_top_east_net_regs``)
spanned 100 um to reach the AHB counter registers: 94.4 ps of clock pin
slew at TT against 60 ps.

Change (commit 402f460, ``flow/cxp_top/cxp_top_clock_trunk.tcl``).
``-sink_clustering_max_diameter 30`` in the tree builder's call. The widest
leaf net went from 108 um to 42 um in the experiment.

4 Long wires without repeaters
------------------------------

Cause. Each top port had a chain of buffers between the port and its
logic: the flow's port buffer, then the buffers of ``repair_design``
placed beside the logic. Moving the port buffers to their ports (commit
751660f) left the wires between those buffers without a repeater, and
``repair_design`` did not run again on them: 146 to 180 um wires, 390 ps of
slew at four pins (the tracker's scan output and the reset and test
inputs).

Change (commit 402f460, ``flow/cxp_top/cxp_top_port_buffers.tcl``). The
chain is reduced to one buffer at the port, removed one buffer at a call
(``remove_buffers`` given a list once stripped 1,205 buffers), and
``repair_design -max_wire_length 90`` then puts repeaters on the long
wires before detailed placement. The top's own cells went from 10,671 to
9,885 in the experiment.

5 One cell legalized 93 um away
-------------------------------

Cause. Cells that the legalizer moves more than 10 um are now named in
the log (messages FLW-0064 and FLW-0065 of the placement hook). In the
experiment, the largest moves were 16.5 um in the hook (repeaters of the
resize step over the south slices, moved to the spine) and 33.2 um after
the long-wire repair (repeaters that ``repair_design`` placed over a
partition, moved to the nearest free row). Repeaters placed over a
partition were the cause of the 93 um move of the earlier run, where the
nearest free row was farther.

Open. The moves are logged and bounded by the distance to a free row, and
the legalized repeaters still meet the slew limits; a repair that places
repeaters only in free rows was not written. The largest move in the
whole run from a clean checkout is given in ``runs/signoff-closure.rst``.
