Flat timing and clock report on the placed levels
=================================================

The whole die was timed flat in OpenSTA with ``make -j2 flat-sta STAGE=3_place
CHECKS_PARASITICS=estimate`` at commit c522be8. Each level's netlist was
written from its placed database (cxp_top, cxp_slice and cxp_tracker, all
3_place), the top was linked with its four slices and the tracker inside,
and each level's placement estimate was read onto every copy of that level
with ``read_spef -path``. The top's functional and shift SDCs were read as
committed, one corner in each of four sessions, with the SDCs' derates and
ideal clocks. No routed database or extracted SPEF existed yet, so every
figure below rests on placement estimates, and the summary says so. The run
took 1.5 min on two threads, of which each session took about one minute.

1 Results
---------

The table below gives the worst slack of each session.

========  ======  ===========  ===========  ==========  ==========
Mode      Corner  Setup WNS    Setup ends   Hold WNS    Hold ends
========  ======  ===========  ===========  ==========  ==========
func      SS      -38.0 ps     2,656        +23.1 ps    0
func      FF      +203.8 ps    0            -3.8 ps     21
shift     SS      +3,765.8 ps  0            +38.3 ps    0
shift     FF      +3,966.4 ps  0            +7.2 ps     0
========  ======  ===========  ===========  ==========  ==========

Every functional setup miss at SS is a path from the ``scan_en`` port into
the scan enable of a partition flop. The summary lists the crossings by the
levels that the path leaves and enters:

.. code-block:: text

   -38.0 setup func  SS  port>u_slice1   585  scan_en to u_slice1/u_fwd_fifo.g_entry[3].stored[20]$_DFF_P_/SE
   -37.5 setup func  SS  port>u_slice3   579  scan_en to u_slice3/u_fwd_fifo.g_entry[3].stored[20]$_DFF_P_/SE
   -35.6 setup func  SS  port>u_tracker  404  scan_en to u_tracker/u_free_map.kind[232]$_DFFE_PP_/SE
    68.0 setup func  SS  u_tracker>u_slice0 0 u_tracker/u_answer.cmp_eb_index[0]$_DFFE_PP_/QN to u_slice0/u_evict.alloc_index[1]$_SDFF_PP0_/D

The functional SDCs leave ``scan_en`` free, so that the flow also repairs
the shift paths. The top gives the port 20% of the period outside and each
partition allows 50% at its pin. Each level closed setup in its own placement
run (slice +0.16 ps, tracker +122.55 ps, top on the partition views +0.75 ps,
runs slice-place, tracker-place and top_place_tied_fields). Flat, the path
from the port through the top's buffers into each partition's own scan
enable tree ends 28 to 38 ps late. No other crossing fails, and the worst
data crossing (tracker completions into the slices' eviction buffers) has
68 ps to spare.

The hold misses at FF lie inside ``u_tracker``, from the ``capture_txn``
registers into the write data of the lower entry table macro, 3.8 ps at
worst. The placed tracker has no hold repair yet, and these paths cross no
partition boundary.

2 Clock report
--------------

The clock report was tried with ``make -j2 clock-report STAGE=3_place
STAGE_cxp_slice=4_cts STAGE_cxp_tracker=4_cts CHECKS_PARASITICS=estimate
CHECKS_CLOCKS=bare``, which took 1.3 min. The partitions had their clock
trees built, the top was only placed, and its untreed clock net was
propagated (bare), so the top and flat rows show that net and not a tree.
The table below gives the partitions' own figures, each level alone, as the
latest arrival of the rising edge with derates.

==============================  ==========  ==========  ==========
Group (SS)                      Min         Mean        Max
==============================  ==========  ==========  ==========
cxp_slice registers             313.1 ps    367.3 ps    389.9 ps
cxp_slice macro clock pins      313.1 ps    321.2 ps    330.1 ps
cxp_slice port registers        334.4 ps    367.7 ps    383.9 ps
cxp_tracker registers           320.4 ps    371.2 ps    401.1 ps
cxp_tracker macro clock pins    312.5 ps    320.1 ps    327.4 ps
cxp_tracker port registers      360.6 ps    380.8 ps    401.1 ps
==============================  ==========  ==========  ==========

The slice's macro clock pins are reached 46 ps before the mean of its
registers at SS, against the 60 ps that the clock plan asks for. The skew
over all registers is 76.8 ps in the slice and 80.7 ps in the tracker at SS
(50.9 and 44.9 ps at FF). Flat, the partition port registers stand 265 to
279 ps from the mean of the top's registers, against the window of 52.1 ps,
which is expected while the top has no tree. The report fails, as it must,
on the missing tree and on that window.

3 Checks seen to fail
---------------------

``make checks-self-test`` ran both tests and passed. The flat timing test
links a small die whose slice input crosses 40 buffers and whose slice
flops hang on 8 buffers of clock, and the run fails on setup. A session
given SPEF files that do not exist fails as not run, and ``make flat-sta
STAGE=3_place`` without an estimate failed in the same way on the missing
3_place.spef of every level. The clock report fails on that small die on
the cross-level window (138.9 ps at SS against 30 ps) and, with ideal
clocks, on the missing tree.

4 Not run
---------

Extracted parasitics, propagated clocks at the top and the sign-off SPEF
(``CHECKS_SPEF=signoff``) were not tried, since no level was routed. The
sessions read 320 drivers of loaded nets without parasitics, mainly the
gated clock nets behind the clock gates, which the placement estimate
leaves out. With extracted parasitics a single such driver fails the run.
