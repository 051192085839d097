Cell and floorplan targets on the placed levels
===============================================

The targets that sign-off does not measure were checked with ``make
check-targets STAGE=3_place`` at commit c522be8, which runs the floorplan
check with ``--targets`` on the placed databases of the three levels. A
second run, ``make check-targets STAGE=3_place STAGE_cxp_slice=4_cts
STAGE_cxp_tracker=4_cts``, read the partitions after their clock trees were
built. Each run took about 12 s. No level was routed yet, so utilization
and channels were judged before routing, and the check says so in each
item.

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

2 Results
---------

The table below gives the figures of both runs.

=======================  ==============  ==============  ===========
Item                     3_place         4_cts parts     Target
=======================  ==============  ==============  ===========
utilization cxp_slice    53.2%           55.1%           54 +- 2%
utilization cxp_tracker  50.0%           54.0%           52 +- 2%
channels                 5.98 to 11.88   (top placed)    at most 12
SLVT cxp_top             0.3%            0.3%            at most 35%
SLVT cxp_slice           2.8%            5.3%            at most 35%
SLVT cxp_tracker         0.0%            0.2%            at most 35%
SLVT all                 2.3%            4.4%            at most 35%
placed instances         83,660          97,796          126,000
=======================  ==============  ==============  ===========

The instance count misses the plan in both runs:

.. code-block:: text

   FAIL  instances:all  83660 = 7329 top + 4 x 17164 slice + 7675 tracker, -33.6% from the planned 126000
   FAIL  instances:all  97796 = 7329 top + 4 x 20329 slice + 9151 tracker, -22.4% from the planned 126000

The eviction buffer is already at its largest allowed size (48 entries),
and no logic is added to reach a size, so the miss stands until the routed
count is known. The tree and repair added 3,165 cells to each slice and
1,476 to the tracker, which took the tracker's utilization from 50.0% to
54.0%, inside its target. Its pending row, written for the placed figure,
then has nothing under it, and the second run fails on that stale row as
the pending rules require.

3 Checks seen to fail
---------------------

``python3 tests/test_check_floorplan.py`` runs the check on a small bad
layout. With ``--targets`` the top has two SLVT cells of three (66.7%,
fail), and the whole die holds 12 instances (fail). The same run shows that
the slices are counted four times in the whole die (12 cells, 16.7% SLVT).

4 Not checked
-------------

Utilization and channels were not judged on routed databases, and the top
was not read after its own clock tree, since neither existed at the time
of the runs.
