cxp_top clock trunk and tree
============================

1 Design and inputs
-------------------

The clock of the top is built in three parts. A script places the trunk
(``cxp_top_clock_trunk.tcl``, before the tree builder): a root buffer at the
north end of the tracker channel, BUFx12f buffers every 60 um south in the
channel to a hub at the spine's east end, and spine nodes west from the hub
at the x of each slice column's clock pins. Each partition clock pin gets a
BUFx12f tap beside it, and the top's registers get two taps, one for the
registers east of the slice columns (link and AHB logic) and one at the
centre of the rest. The tree builder then works on the two top taps and the
24 clock-gate outputs behind them only. After the tree, a second script
(``cxp_top_cts_post.tcl``) balances the trunk by delay buffers, then reads
the SDC again with the tree built and repairs setup and hold at SS and FF
with a hold margin of 10 ps.

The runs used the placed database of the spine record (soft blockages over
the forward pins) and the views of the placed partitions, 4 threads, and
``make top-cts``. Clock wires were estimated as M5 (``set_wire_rc -clock``).
Arrivals are at SS, from placement parasitics.

2 Runs
------

2.1 Balanced to 240 ps inside the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first complete run balanced the top's registers to the partition pins
plus 240 ps, the partitions' common insertion delay at SS. The views of
placed partitions, however, time the partition registers from an ideal clock
at the pin, so every partition output reached the top 240 ps early in their
terms, and hold repair buffered nearly every such path:

.. code-block:: text

   [INFO RSZ-0046] Found 1488 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2704 hold buffers.
   u_slice2/scan_en (cxp_slice)         1067.08 1187.59 -120.50 (VIOLATED)

While the views come from placed partitions, the trunk is now balanced to
the pins themselves (``CXP_PARTITION_LATENCY_PS=0``, which ``make top-cts``
passes for ``VIEW_STAGE=3_place``). Views of routed partitions carry their
latency on the clock pin (``max_clock_tree_path``; 214 ps at FF in the
routed tracker's view), and the script reads it from there.

2.2 Gated branches
~~~~~~~~~~~~~~~~~~

With the latency at 0, hold repair still took 1,328 buffers, most of them on
scan paths between registers of the top. The tree builder does not balance
the clock-gate branches against the free ones, and the top's registers
spread by 98 ps:

.. code-block:: text

   group                            mean      min      max     skew   pins
   clk_tap_top_west                532.0    506.9    574.9     67.9   1152
   clk_tap_top_east                496.4    477.3    527.9     50.6    265
   top registers                   525.3    477.3    574.9     97.6   1417

The post script now equalises the leaf nets of each top tap. Every leaf net
whose registers are early gets delay buffers behind its driver, in up to four
measured passes, before the taps are padded to the partitions.

2.3 Final
~~~~~~~~~

The figures of the final run are given below (``4_cts_clock.rpt``).

.. code-block:: text

   group                            mean      min      max     skew   pins
   clk_tap_top_west                763.1    746.1    784.5     38.4   1152
   clk_tap_top_east                780.1    753.6    788.9     35.3    265
   top registers                   766.3    746.1    788.9     42.8   1417

   partition pin                 arrival  latency   inside   to top
   u_slice0/clk                    785.6      0.0    785.6    +19.3
   u_slice1/clk                    800.9      0.0    800.9    +34.6
   u_slice2/clk                    783.0      0.0    783.0    +16.8
   u_slice3/clk                    798.8      0.0    798.8    +32.5
   u_tracker/clk                   781.4      0.0    781.4    +15.1

3 Figures
---------

The table below compares the three runs.

============================  ======  ======  ======
Figure                        2.1     2.2     2.3
============================  ======  ======  ======
partition latency taken (ps)  240     0       0
top register skew (ps)        87.4    97.6    42.8
top register mean (ps)        752.9   525.3   766.3
partition pins to top (ps)    +10     +24     +15
                              to +30  to +46  to +35
clock delay buffers           44      156     503
hold buffers                  2,704   1,328   345
WNS at SS (ps)                -120.5  +3.8    -0.5
hold WNS (ps)                 +8.1    +8.2    +8.4
============================  ======  ======  ======

Every top register lies within 23 ps of the top's mean, inside the 30 ps of
the port-skew rule. The partition pins stand 15 to 35 ps after that mean.

4 What is open
--------------

The price of the balance is latency. The latest leaf sets the target of each
tap, so 414 leaf buffers brought the mean to 766 ps, and the partition taps
then took 12 buffers each, which the round limit of the post script stopped
(partitions 23 ps late on average instead of within 10 ps). Most of that path
is not shared between a partition and the top, so the 5% derate counts on
some 600 ps. A target below the latest leaf, or the partition taps placed one
node earlier on the trunk, would shorten it. This has not been tried,
because the detailed route was started from this database.

The placed views' clock pins load the taps with 314 fF (slice) and 526 fF
(tracker), against 0.7 fF in the routed tracker's view, so the trunk delays
here are not those of the routed partitions. The trunk is to be balanced
again once the views come from the routed partitions (``VIEW_STAGE=6_final``).

5 Taps by area, routed partition views
--------------------------------------

The routed top of commit cb27e62 failed the clock slew rule at 124 pins
(341 ps at TT) and reached 930 ps of insertion delay. Its tap for all
registers west of the tracker stood at their centre, (29.8, 165.6) um,
which lies inside a slice: the tree builder's buffers fell on the slices'
taken sites, and legalization moved them to the spine. One leaf buffer stood
at (111.5, 175.2) um, while its 21 registers sat at x = 1 to 14 um, y = 141
to 152 um. The leaf delay buffers then took the leaves' place as their
drivers (a BUFx4 on 100 um of wire).

Three changes were built and run with ``make top-place`` and ``make
top-cts`` (``VIEW_STAGE=6_final``, views of the routed partitions from
commit 92ca312, 6 threads):

- one tap per free area at its registers' centre: the west strip north and
  south of the spine (fed from a west-end node on the spine), the spine's
  west and east halves, and the east area beside the tracker;
- leaf delays inserted ahead of the leaf driver, which keeps driving its
  registers;
- bounds of the tap balance of 12 ps below and 16 ps above the partitions'
  registers. A delay buffer is about 25 ps; with the former bounds of 6 and
  10 ps, one tap overshot in each round, all partition taps were delayed by
  one buffer, and this repeated up to the limit of 12 rounds.

The first run at commit 751660f found none of the new taps' registers, since
the report's name pattern had no underscore (only ``clk_tap_top_east``
matched); insertion came out at 950 ps. With the pattern corrected (commit
b603515), ``4_cts_clock.rpt`` reads:

.. code-block:: text

   group                            mean      min      max     skew   pins
   clk_tap_top_spine_west_net      630.6    612.2    640.5     28.3    488
   clk_tap_top_east_net            648.9    634.5    671.4     36.8    264
   clk_tap_top_spine_east_net      648.3    645.5    649.7      4.2     15
   clk_tap_top_west_north_net      645.9    645.7    646.2      0.5      4
   clk_tap_top_west_south_net      641.3    632.3    658.4     26.1    646
   top registers                   639.1    612.2    671.4     59.1   1417

   partition pin                 arrival  latency   inside   to top
   u_slice0/clk                    282.6    347.5    630.1     -9.1
   u_slice1/clk                    295.4    347.5    642.9     +3.8
   u_slice2/clk                    282.3    347.5    629.8     -9.3
   u_slice3/clk                    295.4    347.5    642.9     +3.8
   u_tracker/clk                   320.9    346.1    667.0    +27.8

The insertion delay fell from 950 to 640 ps at SS, the partition taps took
no extra delay buffer, and the leaves took 337 delay buffers (420 before).
After the tree's timing repair (hold margin 15 ps, setup margin 20 ps,
placement parasitics): setup +18.2 ps, hold +7.4 ps, with 159 hold buffers;
RSZ-0064 reports that not every hold check reached the margin.

The leaves are still balanced up to the latest leaf of each tap, which
lies behind a clock gate's branch. The tracker's registers stand 28 ps after
the top's mean because its tap is the last on the trunk.
