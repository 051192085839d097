Cell and floorplan targets across the levels
============================================

The targets that sign-off does not measure were checked with ``make
check-targets``, which runs the floorplan check with ``--targets`` on the
databases of the three levels, at commit c522be8. Each run took about 12 s.
The tracker was the only routed level at the time, so the slice's
utilization and the channels were judged before routing, and the check says
so in each item.

1 Counting
----------

Cells are the standard cells of a level without taps, fill and decap,
classed by the ASAP7 library suffix (``_SL`` is SLVT, ``_L`` LVT, ``_R``
RVT). A cell of no known class fails the item. The SLVT share is judged for
each level alone, and for the whole die with each of the four slice copies
counted once.

Placed instances are the cells and macros of the top plus four times those
of the slice plus those of the tracker. Taps, fill and decap are left out,
since their number follows the row area rather than the logic. The planned
figure of about 126,000 is met within 10%, because the clock tree, hold
buffers and repair add about a tenth between placement and routing, so a
count is not known more closely before the routed database.

Utilization counts the cells, taps included, and the macros over the core
area. On a routed database it includes the tree and hold buffers, which is
where the target applies.

2 Runs
------

The table below lists the databases of each run.

=====  ===========  ===========  ===========  ==========================================
Run    cxp_top      cxp_slice    cxp_tracker  Command
=====  ===========  ===========  ===========  ==========================================
A      3_place      3_place      3_place      ``STAGE=3_place``
B      3_place      4_cts        4_cts        ``STAGE=3_place STAGE_cxp_slice=4_cts ...``
C      4_cts        4_cts        6_final      ``STAGE=4_cts STAGE_cxp_tracker=6_final``
=====  ===========  ===========  ===========  ==========================================

The slice's 4_cts database of run C was built again after run B.

3 Results
---------

The table below gives the figures of the three runs.

=======================  ==========  ==========  ==========  ===========
Item                     A           B           C           Target
=======================  ==========  ==========  ==========  ===========
utilization cxp_slice    53.2%       55.1%       54.8%       54 +- 2%
utilization cxp_tracker  50.0%       54.0%       54.2%       52 +- 2%
widest channel           11.88 um    11.88 um    11.88 um    at most 12
SLVT cxp_top             0.3%        0.3%        0.8%        at most 35%
SLVT cxp_slice           2.8%        5.3%        0.8%        at most 35%
SLVT cxp_tracker         0.0%        0.2%        0.3%        at most 35%
SLVT all                 2.3%        4.4%        0.8%        at most 35%
placed instances         83,660      97,796      98,724      126,000
=======================  ==========  ==========  ==========  ===========

The instance count misses the plan in every run:

.. code-block:: text

   FAIL  instances:all  83660 = 7329 top + 4 x 17164 slice + 7675 tracker, -33.6% from the planned 126000
   FAIL  instances:all  98724 = 10190 top + 4 x 19822 slice + 9246 tracker, -21.6% from the planned 126000

The eviction buffer is already at its largest allowed size (48 entries),
and no logic is added to reach a size, so the miss stands with its figure.

The routed tracker reaches 54.2%, 0.2 points above the tolerance of its
target:

.. code-block:: text

   OPEN  utilization:cxp_tracker  54.2% = (1280 cells + 562 macros) / 3401 um2 (target 52 +- 2 points, taps included, routed, tree and hold buffers included)

The tree and hold buffers added 142 um2 of cells to the placed tracker,
which had stood at 50.0%. The item is open only because a pending row for
the placed figure still stands under its key. In run B the tracker at its
tree stage was inside the target (54.0%), and that run failed on the stale
row, as the pending rules require.

4 Checks seen to fail
---------------------

``python3 tests/test_check_floorplan.py`` runs the check on a small bad
layout. With ``--targets`` the top has two SLVT cells of three (66.7%,
fail), and the whole die holds 12 instances (fail). The same run shows that
the slices are counted four times in the whole die (12 cells, 16.7% SLVT).
Without ``--targets`` neither item is checked, so the floorplan check in CI
is unchanged.

5 Not checked
-------------

The slice's utilization and the top's channels were not judged on
routed databases, since neither was routed at the time of the runs.
