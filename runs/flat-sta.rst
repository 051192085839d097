Flat timing and clock report across the levels
==============================================

The whole die was timed flat in OpenSTA with ``make -j2 flat-sta``. Each
level's netlist was written from its database, the top was linked with its
four slices and the tracker inside, and each level's parasitics were read
onto every copy of that level with ``read_spef -path``. The top's
functional and shift SDCs were read as committed, one corner in each of
four sessions, with the SDCs' derates. The clock report (``make -j2
clock-report``) read the same inputs, each level alone and flat. No level
had extracted parasitics for every level yet, so both runs below used
placement estimates (``CHECKS_PARASITICS=estimate``), and the summary says
so. A flat run took 1.5 min on two threads for the placed databases and
4 min for the ones with trees, and a clock report took 1.3 min.

1 Runs
------

The table below lists the databases of each run, which were those in the
build folders at the time.

=====  ===========  ===========  ===========  ===========  ==========
Run    cxp_top      cxp_slice    cxp_tracker  Clocks       Commit
=====  ===========  ===========  ===========  ===========  ==========
A      3_place      3_place      3_place      ideal        c522be8
B      4_cts        4_cts        6_final      propagated   c522be8
=====  ===========  ===========  ===========  ===========  ==========

Run A is ``STAGE=3_place``. Run B is ``STAGE=4_cts STAGE_cxp_tracker=6_final``,
in which the tracker's routed database was also timed on its placement
estimate. Its summaries were written again at 2ee5d65, which adds the SPEF
item of section 5. The top of run B was built on partition views written from the
placed partitions, which have no clock tree.

2 Slack
-------

The table below gives the worst slack of each session in both runs.

=====  =====  ======  ============  ============  ============  ============
Mode   Cnr    Check   A WNS         A ends        B WNS         B ends
=====  =====  ======  ============  ============  ============  ============
func   SS     setup   -38.0 ps      2,656         -241.4 ps     5,545
func   SS     hold    +23.1 ps      0             -155.6 ps     3,198
func   FF     setup   +203.8 ps     0             +81.3 ps      0
func   FF     hold    -3.8 ps       21            -97.0 ps      3,914
shift  SS     hold    +38.3 ps      0             -155.6 ps     688
shift  FF     hold    +7.2 ps       0             -94.3 ps      767
=====  =====  ======  ============  ============  ============  ============

Shift setup has more than 3.6 ns to spare in both runs.

In run A every functional setup miss at SS is a path from the ``scan_en``
port into the scan enable of a partition flop:

.. code-block:: text

   -38.0 setup func  SS  port>u_slice1   585  scan_en to u_slice1/u_fwd_fifo.g_entry[3].stored[20]$_DFF_P_/SE
   -35.6 setup func  SS  port>u_tracker  404  scan_en to u_tracker/u_free_map.kind[232]$_DFFE_PP_/SE
    68.0 setup func  SS  u_tracker>u_slice0 0 u_tracker/u_answer.cmp_eb_index[0]$_DFFE_PP_/QN to u_slice0/u_evict.alloc_index[1]$_SDFF_PP0_/D

The functional SDCs leave ``scan_en`` free, so that the flow also repairs
the shift paths. The top gives the port 20% of the period outside and each
partition allows 50% at its pin. Each level closed setup in its own placement
run (slice +0.16 ps, tracker +122.55 ps, top on the partition views +0.75 ps,
runs slice-place, tracker-place and top_place_tied_fields). Flat, the path
from the port through the top's buffers into each partition's scan enable
tree ends 28 to 38 ps late. The hold misses at FF lie inside ``u_tracker``,
into the write data of its lower entry table macro, which had no hold repair
at placement.

In run B the crossings fail both ways:

.. code-block:: text

   -241.4 setup func  SS  u_slice1>top    94  u_slice1/u_rsp_fifo.out_valid$_SDFF_PP0_/QN to u_response.u_output_buffer.out_data[28]$_DFF_P_/D
   -155.6 hold  func  SS  top>u_slice1   774  u_reset.g_pipeline[1].stage_second$_DFF_P_/QN to u_slice1/u_fwd_fifo.count[0]$_SDFF_PP0_/D
    -97.0 hold  func  FF  top>u_slice0   786  u_request.snp_addr[11]$_DFF_P_/QN to u_slice0/u_queue1.g_entry[0].stored[48]$_DFF_P_/D

The clock report of run B shows the cause. The top's tree reaches the
partitions' clock pins at about the time of its own registers, and each
partition's own tree then adds its insertion delay, so the partitions'
registers are clocked on average 173 to 307 ps after the top's registers at
SS. The top
views the tree was balanced against carry no partition insertion delay. The
top's tree must be built against the partitions' insertion delay (views
written from the partitions with trees, or the latency given to the tree
builder) before flat timing can pass.

3 Clock report
--------------

The table below gives the mean latest arrival of the rising edge in run B,
with derates, at SS (the full table has min, mean, max and skew at SS and
FF).

==============================  ==========  ==========  ==========
Group                           Alone       Flat        Skew flat
==============================  ==========  ==========  ==========
cxp_top registers               628.6 ps    628.4 ps    90.0 ps
cxp_top partition clock pins    680.3 ps    -           -
cxp_slice registers             384.7 ps    891 to 935  96.4 ps
cxp_slice macro clock pins      335.0 ps    841 to 885  29.3 ps
cxp_slice port registers        379.1 ps    885 to 929  33.5 ps
cxp_tracker registers           372.4 ps    801.5 ps    82.7 ps
cxp_tracker macro clock pins    320.4 ps    749.5 ps    14.4 ps
cxp_tracker port registers      382.5 ps    811.6 ps    41.6 ps
==============================  ==========  ==========  ==========

The slices in the east column (``u_slice1`` and ``u_slice3``) are clocked
44 ps after those in the west column. Flat, the partition port registers
stand 204 to 316 ps from the mean of the top's registers at SS and 125 to
186 ps at FF, against a window of 52.1 ps (5% of the period), so the report
fails. The slice's macro clock pins are reached 50 ps before the mean of its
registers, against the 60 ps that the clock plan asks for.

The routed tracker alone was also reported with extracted parasitics
(``make -j2 checks-clock-cxp_tracker_slow checks-clock-cxp_tracker_fast
STAGE=6_final``, once with the flow's SPEF and once with sign-off's, which
gave the same figures). Its registers are reached at 303.4, 351.6 and
386.9 ps (min, mean, max) at SS and at 176.7, 203.3 and 227.3 ps at FF, and
its macro clock pins at a mean of 304.4 ps at SS, 47 ps before the
registers.

4 Checks seen to fail
---------------------

``make checks-self-test`` ran both tests and passed. The flat timing test
links a small die whose slice input crosses 40 buffers and whose slice
flops hang on 8 buffers of clock, and the run fails on setup. A session
given SPEF files that do not exist fails as not run, and a SPEF line that
names no pin of the netlist fails the parasitics item. ``make flat-sta
STAGE=3_place`` without an estimate failed as not run on the missing
3_place.spef of every level. The clock report fails on the small die on
the cross-level window (138.9 ps at SS against 30 ps) and, with ideal
clocks, on the missing tree.

5 Faults and open items
-----------------------

Every session of run B fails its parasitics item. The new clock nets are
named as the buffers that drive them (``clk_trunk_root`` in the top,
``cxp_macro_clock_0`` to ``_3`` in the partitions), so OpenSTA reads a node
such as ``clk_trunk_root:0`` as a pin of the buffer and drops it (Warning
1652, 153 lines for the top, 32 for a slice or the tracker). The routed
tracker's extracted SPEF loses 32 lines in the same way. The clock figures
of those nets are therefore short of their wire, and the nets must be
renamed before sign-off reads their parasitics.

The SDC's port budgets count from the mean arrival of every register in the
session, which flat includes the partitions' registers, so flat port paths
are not the top's port budgets as sign-off checks them. Extracted
parasitics for every level and propagated clocks on a routed top were not
run, and the sign-off SPEF (``CHECKS_SPEF=signoff``) was read for the
tracker alone.
