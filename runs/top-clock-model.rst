Top clock wires: clock step estimate against routing
====================================================

1 Clock trunk
-------------

The top's clock enters at the north pin and reaches a root buffer at the
tracker's north end (215.2, 318.6 um). BUFx12f buffers 60 um apart carry it
south in the tracker channel to the hub on the spine (215.2, 179.8 um), and
from there west along the spine through ``clk_trunk_node_0``,
``clk_trunk_spine_1``, ``clk_trunk_node_2`` and ``clk_trunk_west_end``. Five
partition taps and five taps for the top's own registers hang on the trunk.
The east tap (``clk_tap_top_east``) leaves it at the hub and runs south in
the same channel. After the tree builder, ``cxp_top_cts_post.tcl`` balances
the taps with BUFx4 delay buffers, 11 ahead of partition taps, 42 behind top
taps and 327 ahead of leaf drivers. In release 1.0.2 the clock step took
every decision on ``set_wire_rc -clock -layer M5`` (0.1716 fF and 19.3 ohm
per um) with ``estimate_parasitics -placement``.

Once routed, every tap of that release arrives earlier than the clock step
estimated, the east tap by 58 ps at SS. The cause is the wire capacitance
per um. The trunk channel's M5 wires extract at half the estimate because
almost no other wire runs beside them, while the spine's M4 and M6 wires
carry 10 to 50% more through coupling to its buses. A clock wire model with
one value across and two values down, split at the trunk channel, meets
every tap within 2.8 ps (section 6).

2 Data and method
-----------------

Every figure comes from the build of the whole run of 968f624 (release
1.0.2). The build was only read, and copies of the files below were timed.
Paths are in the ``build/`` folder.

==========================================  ===============================================================
Use                                         File
==========================================  ===============================================================
Clock step database and constraints         ``flow/cxp_top/results/asap7/cxp_top/base/4_cts.odb``, ``.sdc``
Routed database                             ``flow/cxp_top/results/asap7/cxp_top/base/6_final_routed.odb``
Sign-off extraction of the routed database  ``eco/cxp_top/start/extraction/parasitics/SS.spef``, ``FF.spef``
Partition timing views                      ``flow/views/cxp_slice_*.lib``, ``cxp_tracker_*.lib``
==========================================  ===============================================================

``6_final_routed.odb``, sign-off's ``eco/cxp_top/start/6_final.odb`` and
``extraction/layout/final.odb`` are the same file (md5 ``eda03e33``).
Sign-off's SS, FF and TT SPEF files are identical, since ASAP7 has one rule
set, and equal the flow's ``6_final_routed.spef`` apart from the date line.
The routed SPEF annotates every one of the 610 clock nets, and reading it
gave no warning.

Each session is an ORFS ``make run`` in the flow's environment with both
corners loaded and the SDC read again with ``::clock_tree_built`` set, as
the clock step does. Arrivals are ``arrival_max_rise``, the SS arrival with
the SDC's 5% late derate, which is the figure that the clock step balances
on. The estimate session reproduces the clock step's own report
(``4_cts_clock.rpt``, east tap mean 645.9 ps). The 721 clock cells of
``4_cts.odb`` and of the routed database have the same masters, and 5 moved
by less than 0.6 um, so both sessions time the same clock netlist.

The scripts are in ``scripts/clock_model``. ``clock_wires.tcl`` reads the
routed layers and lengths from the database's wires, ``clock_timing.tcl``
(through ``run_timing.sh``) writes the arrivals, net capacitances and
register means, and ``clock_compare.py``, ``clock_paths.py``,
``clock_layers.py`` and ``clock_match.py`` make the tables. ``run_all.sh``
runs them in order and writes ``compare_estimate.tsv``, ``layers.txt``,
``paths_estimate.txt``, ``match.txt`` and the model's counterparts into its
output folder, and the tables of sections 3 to 6 were taken from these. It
needs the release build, a work folder, an output folder and ``FLOW_HOME``
as for ``make``::

   CLOCK_MODEL_RELEASE=RELEASE_BUILD CLOCK_MODEL_WORK=clock_work \
   CLOCK_MODEL_OUT=clock_out scripts/clock_model/run_all.sh

where ``RELEASE_BUILD`` is the build folder of the whole run of 968f624.
The wire variants of section 6 are in ``scripts/clock_model/variants``.
``run_all.sh`` times ``hv1.tcl`` and the flow's model, and the others are
timed one at a time with the same environment, for example::

   scripts/clock_model/run_timing.sh 4_cts model clock_out/cts_region3 \
     scripts/clock_model/variants/region3.tcl

3 Tap arrivals
--------------

The table below gives the SS arrival at each partition clock pin, at each
top tap's output and the mean over each top tap's registers, from
``4_cts.odb`` with the clock step's estimate and from
``6_final_routed.odb`` with sign-off's ``SS.spef``.

===============================  ==========  ==========  ==========
Arrival at SS (ps)               Estimate    Routed      Change
===============================  ==========  ==========  ==========
``u_tracker/clk``                321.0       287.0       -34.0
``u_slice0/clk``                 284.9       263.5       -21.4
``u_slice1/clk``                 296.8       267.1       -29.7
``u_slice2/clk``                 284.7       261.5       -23.2
``u_slice3/clk``                 296.7       267.3       -29.4
``clk_tap_top_east/Y``           197.4       159.9       -37.5
``clk_tap_top_spine_east/Y``     186.9       158.7       -28.2
``clk_tap_top_spine_west/Y``     284.8       265.7       -19.1
``clk_tap_top_west_north/Y``     314.4       298.7       -15.8
``clk_tap_top_west_south/Y``     315.3       299.4       -15.9
East tap, 266 registers          645.9       587.9       -58.0
Spine east tap, 14 registers     648.8       623.7       -25.1
Spine west tap, 482 registers    647.0       633.0       -14.0
West north tap, 7 registers      624.8       608.5       -16.3
West south tap, 648 registers    644.3       628.5       -15.8
All 1417 top registers           645.5       622.3       -23.2
===============================  ==========  ==========  ==========

Every tap arrives earlier once routed. The east tap's registers move 34.8 ps
more than the top's mean, from 0.4 ps after it to 34.3 ps before it. The
record of release 1.0.1 (``runs/signoff-47ad5f1.rst``, section 5) gave
43 ps and 26 ps from one register's capture clock in a setup path report,
which is not the late arrival that the clock step balances on.

4 Where the difference arises
-----------------------------

4.1 Along the east tap
~~~~~~~~~~~~~~~~~~~~~~

The next table follows the east tap from the clock port to its registers
(same sessions as section 3). The change of each stage is its routed minus
its estimated delay.

===================================================  ========  ======  ======
Stage                                                Estimate  Routed  Change
===================================================  ========  ======  ======
Port to ``clk_trunk_hub/Y`` (4 nets in the channel)  150.9     121.6   -29.3
Hub net to ``clk_tap_top_east/A`` (92 um of M5)      19.4      13.3    -6.2
Tap and first 7 delay buffers                        208.1     204.5   -3.5
Last delay buffer, which drives 73 um of M5          43.7      35.8    -7.9
Tap net wire to the tree root                        10.7      5.7     -5.0
Tree root to the registers (mean)                    213.1     207.0   -6.1
Total, register mean                                 645.9     587.9   -58.0
===================================================  ========  ======  ======

Every tap shares the first 29.3 ps, up to the hub. Along the spine the
routed delay is larger than the estimate (+5.9 ps from the hub to
``clk_trunk_node_2/Y``), so the slices lose 21 to 30 ps and the west taps
about 16 ps. The stage report of ``clock_paths.py`` reads, for the start of
the trunk::

  pin                                                             estimate    routed   change     step
  clk_trunk_root/A                                                    24.5      16.8     -7.7     -7.7
  clk_trunk_root/Y                                                    53.9      41.7    -12.2     -4.5
  clk_trunk_channel_0/A                                               62.5      47.0    -15.4     -3.2
  clk_trunk_channel_0/Y                                               88.7      68.6    -20.1     -4.6
  clk_trunk_channel_1/A                                               97.3      73.9    -23.4     -3.3
  clk_trunk_channel_1/Y                                              121.2      94.5    -26.6     -3.2
  clk_trunk_hub/A                                                    123.2      96.1    -27.0     -0.4
  clk_trunk_hub/Y                                                    150.9     121.6    -29.3     -2.3

4.2 Trunk and tap nets
~~~~~~~~~~~~~~~~~~~~~~

The table below gives each net of the trunk, the partition taps and the
first two levels of the tree under each top tap (``4_cts.odb`` against
``6_final_routed.odb`` with ``SS.spef`` and the routed database's wires).
Lengths are the placed half perimeter and the routed wire. Capacitance is
wire only, and the coupling part is counted to ground as the timer reads
it. The delay is the SS wire delay from the driver to its latest load, and
the C model column is the model of section 6.

=======================================  ======  ======  =============  =====  =====  ========  =======  =====  =====  =====  =====
Net                                      Placed  Routed  Routed layers  C est  C rte  Coupling  C model  R est  R rte  D est  D rte
                                         um      um                     fF     fF     fF        fF       ohm    ohm    ps     ps
=======================================  ======  ======  =============  =====  =====  ========  =======  =====  =====  =====  =====
``clk``                                  45.4    45.5    M5 41, M4 4    7.79   4.24   0.00      4.47     969    959    -      -
``clk_trunk_root_net``                   60.6    60.2    M5 60          10.41  4.67   0.00      5.25     1297   1273   8.63   5.39
``clk_trunk_channel_0_net``              60.9    60.3    M5 60          10.45  4.69   0.00      5.27     1302   1276   8.62   5.33
``clk_trunk_channel_1_net``              19.3    18.9    M5 18          3.32   1.74   0.02      1.74     500    489    2.00   1.57
``clk_trunk_hub_net``                    147.6   148.9   M5 92, M6 50   25.51  22.51  12.17     20.20    3186   2901   19.44  13.26
``clk_trunk_node_0_net``                 69.4    69.3    M4 60, M5 8    11.91  12.47  6.63      15.01    1593   1565   9.03   11.64
``clk_trunk_spine_1_net``                40.8    44.9    M6 27, M4 13   7.00   10.23  6.78      8.97     915    833    5.03   6.70
``clk_trunk_node_2_net``                 65.2    69.7    M4 55, M5 13   11.77  12.95  8.53      14.81    1641   1662   8.69   14.88
``clk_trunk_west_end_net``               15.6    15.4    M5 13, M4 2    2.67   1.67   0.21      3.01     490    503    1.55   1.30
``clk_tap_u_tracker_net``                1.6     1.3     M2 1           0.28   0.11   0.00      0.28     79     89     0.06   0.06
``clk_tap_u_slice0_net``                 2.6     2.8     M5 2, M2 1     0.45   0.40   0.14      0.45     111    127    0.10   0.11
``clk_tap_top_east_net``                 73.0    72.8    M5 70, M4 2    12.52  5.95   0.10      6.50     1598   1570   10.71  5.73
``clk_tap_top_spine_east_net``           1.4     1.4     M2 1, M3 1     0.25   0.27   0.10      0.30     154    147    0.15   0.15
``clk_tap_top_spine_west_net``           14.0    14.0    M4 8, M5 5     2.40   2.79   1.76      2.91     460    463    0.74   0.85
``clk_tap_top_west_north_net``           0.9     0.8     M4 1           0.15   0.20   0.16      0.20     144    120    0.14   0.12
``clk_tap_top_west_south_net``           29.7    29.9    M5 29          5.10   5.61   3.72      5.65     763    814    1.76   2.90
``clknet_0_clk_tap_top_east_net``        5.3     5.3     M4 3, M5 2     0.92   0.77   0.26      0.81     293    310    0.29   0.26
``clknet_0_clk_tap_top_spine_east_net``  43.2    43.5    M4 39, M5 3    7.41   8.68   5.56      9.41     1024   1071   1.87   2.39
``clknet_0_clk_tap_top_spine_west_net``  39.1    39.2    M4 34, M5 4    6.72   7.50   4.85      8.48     946    966    1.94   2.50
``clknet_0_clk_tap_top_west_north_net``  5.3     5.3     M4 4, M3 1     0.92   0.98   0.57      1.15     293    323    0.29   0.27
``clknet_0_clk_tap_top_west_south_net``  2.5     2.3     M4 1, M3 1     0.43   0.39   0.20      0.50     238    200    0.22   0.19
=======================================  ======  ======  =============  =====  =====  ========  =======  =====  =====  =====  =====

The slice taps ``u_slice1`` to ``u_slice3`` are like ``u_slice0``, and the
``_regs`` nets under the top taps are under 1 um. The estimate's resistance
includes the via stacks at each pin, which the clock step takes up to M5.

4.3 Wire capacitance per um
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routed resistance agrees with the estimate within 10% on every trunk net,
and the capacitance does not. The table below groups the longer clock nets
by where they run (``SS.spef`` and the routed database's wires).

===================================  =====  ======  ======  ========  ========  ========
Region and layer                     Nets   Routed  C rte   Total     Ground    Coupling
                                            um      fF      fF/um     fF/um     fF/um
===================================  =====  ======  ======  ========  ========  ========
Trunk channel and east column, M5    6      413     35.3    0.086     0.083     0.002
Spine, M4 and M6                     6      312     60.8    0.194     0.072     0.122
West strip, M5                       5      131     23.7    0.180     0.075     0.105
===================================  =====  ======  ======  ========  ========  ========

The first group is ``clk``, the root and channel nets, the east tap net and
``clknet_1_1_0_clk_tap_top_east_net_regs``. The second is the three spine
nets and the first tree level of the spine taps, and the third is the west
south tap net and the four ``u_request.g_fill_slot`` tree roots. The ground
part is about 0.08 fF per um everywhere. The tracker channel and the column
beside the tracker hold almost no other wires, so a clock wire there has
almost no coupling, while the spine's buses and the west strip's signals
add 0.10 to 0.12 fF per um. A least-squares fit over all 197 routed clock
nets longer than 3 um gives the values per layer below (``layers.txt``).
The estimate takes 0.1716 for every clock wire, which doubles the
channel's load and misses the spine's coupling::

  nets                     count     h um     v um     C fF  h fF/um  v fF/um residual
  every clock net            197     2177     2478    762.2   0.2184   0.1043     0.80
                  by layer M2 0.1874 (1303 um)  M3 0.1572 (1460 um)  M4 0.2114 (793 um)  M5 0.0916 (1019 um)  M6 0.2558 (81 um)

For ``clk_trunk_root_net`` this is 10.41 fF of wire estimated against
4.67 fF routed. The 12.7 against 6.4 fF of the release 1.0.1 record adds
the larger pin capacitance (2.26 fF) to the estimate and the smaller
(1.69 fF) to the routed net. With the same pin the SS load is 12.67 against
6.92 fF.

4.4 Delay buffers
~~~~~~~~~~~~~~~~~

The delay buffers' own delays agree, as the next table shows (same
sessions, delay from A to Y at SS).

============================  =====  ========  ========  ==============
BUFx4 delay buffers           Count  Estimate  Routed    Largest change
                                     ps        ps        ps
============================  =====  ========  ========  ==============
Ahead of partition taps       11     28.17     28.06     1.3
Behind top taps               42     26.49     26.27     7.9
Ahead of leaf drivers         327    27.41     27.22     6.3
============================  =====  ========  ========  ==============

The 7.9 ps is the last buffer behind the east tap, which drives the 73 um
tap net (43.7 against 35.8 ps). Stacking adds no error of its own.

4.5 Causes examined
~~~~~~~~~~~~~~~~~~~

The candidate causes were judged as follows.

- Wire capacitance per um. This is the cause. The channel's M5 wires
  extract at half the estimate, and the spine's M4 and M6 wires at 10 to
  50% more.
- Layer. The trunk is routed where the estimate assumes, M5 down the
  channel and M4 or M6 along the spine.
- Non-default rule spacing. No routed net has one.
  ``cxp_top_groute_pre.tcl`` takes the tree builder's rule off all 410 nets
  that had it before global routing, and the trunk nets never had one. The
  spine's coupling follows from that.
- Steiner estimate. Routed lengths are within 2% of the estimate's Steiner
  length (its wire capacitance over 0.1716 fF per um), except
  ``clk_trunk_spine_1_net`` (40.8 against 44.9 um).
- Stacked delay buffers. No error of their own (section 4.4).
- Leaf nets. Nets that drive register or partition clock pins take the
  signal wire values (0.1733 fF and 32.3 ohm per um), not the clock values.
  A session on ``4_cts.odb`` that raised the signal capacitance to 0.5 fF
  per um took ``clknet_1_0__leaf_clk_tap_top_spine_east_net`` from 8.18 to
  23.59 fF and ``clk_tap_u_slice0_net`` from 0.45 to 1.31 fF, while
  ``clk_trunk_root_net`` stayed at 10.41 fF. A clock model therefore
  leaves the leaves as they are.
- Extraction. Sign-off's extraction puts the coupling of a long straight
  segment at one of its two end nodes. On ``clk_trunk_node_2_net`` 7.4 fF of
  the 8.5 fF coupling sits at the west end of a 45.7 um M4 segment. The
  routed delay to ``clk_trunk_west_end/A`` is then 14.9 ps, where the same
  net estimated with its capacitance spread along the wire (13.3 fF, about
  the routed 12.95 fF) gives 9.2 ps. The hub net's M6 segment carries
  10.7 fF at its ``clk_trunk_node_0`` end in the same way.

5 Tree under the taps
---------------------

The 144 leaf nets are estimated close to their routed capacitance and
length, but at about two thirds of their routed resistance, because they
route on M2 and M3 (46 and 36 ohm per um) and the signal estimate takes
32.3. The table below gives them by tap. The estimated length is the wire
capacitance over 0.1733 fF per um, and the delay is the mean over the leaf
nets of the delay to the latest register.

=====================  =====  =======  =======  ======  ======  ======  ======  =======  =======
Tap                    Leaf   Length   Length   C est   C rte   R est   R rte   Delay    Delay
                       nets   est um   rte um   fF      fF      kohm    kohm    est ps   rte ps
=====================  =====  =======  =======  ======  ======  ======  ======  =======  =======
East                   32     484      488      83.9    80.0    19.9    31.3    1.24     1.75
Spine east             2      105      108      18.2    21.2    3.6     4.4     3.83     5.75
Spine west             52     972      994      168.5   172.5   39.0    62.2    1.92     2.86
West north             2      18       18       3.1     3.2     0.7     1.0     0.47     0.65
West south             56     1232     1247     213.5   212.3   49.7    78.6    1.14     2.05
All                    144    2811     2855     487.2   489.2   113.0   177.6   1.47     2.31
=====================  =====  =======  =======  ======  ======  ======  ======  =======  =======

The 50 deeper tree nets above the leaves are estimated at 141.3 fF against
123.5 fF routed, high on M5 and low on M4 as in the trunk. The table below
gives, for each top tap, how much the tree below the delay chain changes
the register mean, and the spread of its registers.

=====================  ============  ===============  ===============
Tap                    Tree change   Spread estimate  Spread routed
                       ps            ps               ps
=====================  ============  ===============  ===============
East                   -11.0         16.8             19.4
Spine east             +3.6          4.4              8.7
Spine west             +4.4          24.0             25.7
West north             +0.2          0.2              0.4
West south             +0.2          17.6             21.8
=====================  ============  ===============  ===============

The east tree's change includes its 73 um tap net (-5.0 ps). Below the tap
nets the trees move by -6 to +4 ps, well inside the trunk's change.

6 Clock wire model
------------------

The model in ``flow/cxp_top/cxp_top_clock_model.tcl`` splits the clock nets
into those that reach the trunk channel or the east column (a pin east of
the slice columns, x > 209.8 um) and the rest, and gives each a value
across and a value down. The values are listed below beside the
measurements of section 4.3.

==================================  ===========  ============  ==============
Wire                                Model        Model         Measured
                                    fF/um        ohm/um        fF/um
==================================  ===========  ============  ==============
Across, every clock net             0.22         20.3          0.194 to 0.211
Down, nets reaching the channel     0.085        19.3          0.086
Down, nets west of the channel      0.19         19.3          0.180
==================================  ===========  ============  ==============

The value across is 0.01 fF per um above the fitted M4 figure. With 0.21
across and 0.08 down in the channel (``variants/region3.tcl``) every tap
came out early, the spine west tap by 7.6 ps, because the extraction's
coupling at the far end of long spine segments (section 4.5) acts like a
larger load. The hub net reaches the channel and so takes the channel value
down, which matches its 92 um of M5 there, while its 50 um of M6 along the
spine take the value across.

The model estimates the whole clock network with the channel values, then
estimates each clock net west of the channel again with the west values,
and leaves the channel values set. OpenROAD has no per-net wire setting, so
it uses the estimator's per-net entry (``est::estimate_parasitic_net``) and
then ``sta::delays_invalid``. Ahead of the tree builder in
``cxp_top_clock_trunk.tcl`` only a wire setting is read, and the channel
values (``::cxp_clock_channel_rc``) replace ``set_wire_rc -clock -layer
M5``. In ``cxp_top_cts_post.tcl`` the procedure replaces that line and every
``estimate_parasitics -placement`` after it, because a plain estimate gives
every clock net the channel values again.

The table below compares, on ``4_cts.odb``, the clock step's estimate, the
two values alone (0.21 across and 0.09 down for every net,
``variants/hv1.tcl``) and the model with the routed arrivals of
``6_final_routed.odb`` with ``SS.spef``. The difference is the estimate
minus the routed arrival.

======================  ======  ========  =====  =========  =====  =====  ====
Arrival at SS (ps)      Routed  Estimate  Diff   Down 0.09  Diff   Model  Diff
======================  ======  ========  =====  =========  =====  =====  ====
``u_tracker/clk``       287.0   321.0     +34.0  287.8      +0.8   286.4  -0.7
``u_slice0/clk``        263.5   284.9     +21.4  261.3      -2.2   263.4  -0.2
``u_slice1/clk``        267.1   296.8     +29.7  269.4      +2.3   269.9  +2.8
``u_slice2/clk``        261.5   284.7     +23.2  261.1      -0.4   263.2  +1.7
``u_slice3/clk``        267.3   296.7     +29.4  269.3      +1.9   269.8  +2.4
East tap mean           587.9   645.9     +58.0  588.4      +0.5   585.7  -2.2
Spine east tap mean     623.7   648.8     +25.1  621.0      -2.7   623.6  -0.1
Spine west tap mean     633.0   647.0     +14.0  622.6      -10.4  631.0  -2.0
West north tap mean     608.5   624.8     +16.3  601.0      -7.6   605.7  -2.8
West south tap mean     628.5   644.3     +15.8  609.9      -18.6  627.2  -1.3
All top registers mean  622.3   645.5     +23.2  610.3      -12.0  620.6  -1.7
East tap to top mean    -34.3   +0.4      +34.8  -21.9      +12.5  -34.8  -0.5
======================  ======  ========  =====  =========  =====  =====  ====

``clock_match.py`` ends with these lines::

  cts_estimate: largest tap difference 58.0 ps
  cts_hv1: largest tap difference 18.6 ps
  cts_model: largest tap difference 2.8 ps

The model meets every tap within 2.8 ps. The two values alone get the
partitions and the east tap right but leave the west taps up to 18.6 ps
early, because the west strip's M5 wires carry coupling that the channel's
do not. The values were interpolated from the sensitivity runs of
``variants/``, each of which moves one value (across by 0.04 fF or by 4.7
to 9.7 ohm, down by 0.01 to 0.02 fF or by 10.7 ohm), and then run as the
model. They lie within 0.03 fF per um of the measured figures.

7 Not measured
--------------

- The model was fitted and checked on this one database. No other routed
  top was available. Its values rest on where the floorplan puts the trunk,
  the spine's buses and the west strip's logic.
- The model was not run inside the clock step on this build. Balanced with
  it, the clock step will insert a different number of delay buffers, and
  the tree builder will characterise with the channel values. Global
  routing and the routed arrivals must be checked on the next full build.
- Only SS arrivals were compared here. The FF arrivals and the estimate
  from global routing (``5_1_grt.odb``) were not measured. Hold at FF with
  the model after the clock tree is compared in
  ``runs/top-timer-correlation.rst``, section 5.
- Clock slews at every load are in the session outputs but were not
  compared, and falling edges were not timed.
- The leaf-net session of section 4.5 was a single check on ``4_cts.odb``
  and its script is not among ``scripts/clock_model``.
- The east tap stands at (219.2, 88.3 um), 61 um north of the registers'
  centre (221.1, 27.4 um) that the trunk script logged (FLW-0041), which is
  why its last delay buffer drives 73 um of wire. The other top taps are
  also 1 to 20 um from their logged points. Legalization in the clock step
  moved no cell more than 7.9 um, and what moved the taps was not traced.
