cxp_top placement and global route
==================================

1 Design and inputs
-------------------

The top level was run through ORFS from synthesis to detailed placement with
the four slices and the tracker as hardened blocks, then globally routed in a
session of its own (``make top-place``, ``make top-groute``). The blocks are
read as the views that ``make views`` writes from each partition's placed
database (one OpenROAD session per corner, from the partition's SDC without
``set_driving_cell``). Timing is the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, placement parasitics, 5% OCV and 31.3 ps of setup uncertainty.
All runs used 4 threads.

The floorplan of the final run is given in the table below. Coordinates are
in um from the die's southwest corner.

==============  ================  ================  ===========
Object          Lower left        Size              Orientation
==============  ================  ================  ===========
die             0, 0              251.262 x 359.64
u_slice0        16.032, 185.760   93.906 x 172.8    R0
u_slice1        115.920, 185.760  93.906 x 172.8    R0
u_slice2        16.032, 1.080     93.906 x 172.8    MX
u_slice3        115.920, 1.080    93.906 x 172.8    MX
u_tracker       220.612, 148.464  22.41 x 170.1     R0
keep-out        211.262, 319.640  40 x 40
==============  ================  ================  ===========

The spine runs from 173.88 to 185.76 um (11.88 um). The channel between the
slice columns is 5.98 um and the tracker channel 10.79 um.

2 Runs
------

2.1 Views from the partitions' floorplans
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run took its views from the partitions' floorplan databases, since
no partition was placed yet. Timing-driven global placement stopped inside
the resizer:

.. code-block:: text

   [INFO RSZ-0028] Inserted 243 BUFx2_ASAP7_75t_L output buffers.
   [CRITICAL RSZ-2008] buffering pin input305/Y: wire step options empty

``input305`` is the port buffer of ``scan_en``. The top is now placed by wire
length (``GPL_TIMING_DRIVEN = 0``) and repaired after detailed placement. The
run then finished at -815 ps. Its worst path ends at ``u_slice3/scan_en``,
which the floorplan-stage view gives 3,285 fF, because ``scan_en`` was not
yet buffered inside the slice:

.. code-block:: text

     1 3285.48 2594.74  865.81 1344.50 ^ max_cap653/Y (BUFx24_ASAP7_75t_L)
               2709.23  308.04 1652.54 ^ u_slice3/scan_en (cxp_slice)
                               -815.27   slack (VIOLATED)

The top's own logic was not scanned in this run.

2.2 Views from the placed partitions, chains wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With views from the placed partitions, scan swap and stitching were added.
The stitch took every ``scan_in`` port for a chain of the top's own, because
``buffer_ports`` had already put a buffer between each port and its partition
pin:

.. code-block:: text

   top scan stitch: 1417 flops in chains 0, 1, 2, ... 39

The stitch now looks through a port buffer before it decides whether a chain
passes to a partition. This run's figures are not used.

2.3 Final placement
~~~~~~~~~~~~~~~~~~~

The stitch then found chains 36 to 39 and put 354 or 355 flops on each. The
run was repeated once without change when the slice was placed again with its
final outline (93.906 um wide). Setup closed after the repair that follows
detailed placement:

.. code-block:: text

   top scan stitch: 1417 flops in chains 36, 37, 38, 39
   worst slack max 0.82
   tns max 0.00

The worst endpoints are AHB read data registers (``u_ahb.ahb_hrdata``), which
receive the 55% input budget of ``ahb_haddr``. The ``scan_en`` pins of the
partitions are next, at +0.5 to +7 ps in the run before.

3 Global route
--------------

The placed top was routed globally on M2 to M7 with the kit's 25% adjustment.
The router's summary is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              619947         60635            9.78%             3 /  0 / 159
   M3              751177         60929            8.11%             0 /  1 / 40
   M4              572861         52845            9.22%             4 /  0 / 173
   M5              546365         26877            4.92%             0 /  1 /  4
   M6              351382         24453            6.96%             2 /  0 / 23
   M7              306343            97            0.03%             0 /  0 /  0
   Total          3148075        225836            7.17%             9 /  2 / 399

The spine's usage at the three cuts of the plan is given in the table below.
A net counts once per layer when one of its guides on that layer spans the
cut inside the spine, so a net that changes layer in the cell holding the cut
counts twice.

=======  =====  ======  ====  =====
Cut      Layer  Tracks  Nets  Usage
=======  =====  ======  ====  =====
west     M2     307     110   35.8%
west     M4     247     122   49.4%
west     M6     186     55    29.6%
west     all    740     287   38.8%
middle   M2     307     122   39.7%
middle   M4     247     105   42.5%
middle   M6     186     93    50.0%
middle   all    740     320   43.2%
east     M2     307     103   33.6%
east     M4     247     54    21.9%
east     M6     186     4     2.2%
east     all    740     161   21.8%
=======  =====  ======  ====  =====

The middle cut carries 320 nets on 740 tracks, against the plan's 279 wires
on 538 usable tracks. The spine therefore has room for its buses.

The overflow is local. Of the 399 overflowed global-route cells, 161 lie in
the spine between x = 78 and 92 um, 158 are cells at the partitions' edges
whose capacity is 0 (pin access into an obstructed block), and 17 are at the
tracker's west edge. The spine's hot spot is where the forward buses of
``u_slice0`` and ``u_slice2`` leave their pins face to face (114 pins of
``fwd_txn``, ``fwd_addr``, ``fwd_src`` and ``cmp_eb_index``), and the placer
put 82 cells of ``u_response`` and the forward merge on the same 14 um of
spine, 39% of its row area.

The clock pin stands in a gap of 1.44 um between ``u_slice1`` and the
keep-out, because the slices grew from 89.208 to 93.906 um at the same die
width. The tracker channel below the keep-out keeps its 10.79 um.

3.1 Lower placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

To spread the hot spot, the placement was repeated with ``PLACE_DENSITY =
0.30`` in place of 0.45, given on the command line in a separate ORFS
variant. Setup stayed closed (+1.86 ps), but the overflow grew:

.. code-block:: text

   M2              619973         68542           11.06%             4 /  1 / 2213
   M4              572861         54301            9.48%             5 /  0 / 549
   Total          3148101        254819            8.09%            14 /  6 / 3729

Of the 3,729, 3,288 are cells of capacity 0 at the partitions and 372 are in
the spine. At the lower density the top's cells move away from the spine,
along the west strip and into the tracker channel, and more of their wires
meet the partitions' obstructed layers. The setting stays at 0.45. The hot
spot needs a local remedy, such as a partial blockage over the 14 um of spine
where the forward pins of ``u_slice0`` and ``u_slice2`` face each other, which
has not been tried.

4 Figures
---------

The table below compares the runs.

=======================  ===========  ===========  ===========  ===========
Figure                   2.1          2.3 (first)  2.3 (final)  3.1
=======================  ===========  ===========  ===========  ===========
views from               floorplan    placement    placement    placement
place density            0.45         0.45         0.45         0.30
WNS at SS (ps)           -815.3       +0.51        +0.82        +1.86
TNS at SS (ps)           -4590.4      0            0            0
hold WNS (ps)            -1.3         +2.7         +3.5         +2.9
standard cells           not counted  7,225        7,229        7,282
cell area (um2)          1,141        1,075        1,075        1,086
utilization (%)          73.9         73.9         77.5         77.5
global-route overflow    not run      not run      399          3,729
=======================  ===========  ===========  ===========  ===========

Utilization counts the partitions, taps and cells over the die. Cells are
counted without taps. The stage times of the final run are given below.

=====================  ========
Stage                  Time (s)
=====================  ========
views (4 sessions)     31
synthesis              36
floorplan              66
global placement       94
resize                 27
detailed placement     36
global route           474
=====================  ========

5 Not done
----------

No clock tree, detailed route or sign-off run was made. The hold figures rest
on ideal clocks. The partition views are placement-stage abstracts, and the
SRAM views inside the partitions are typical only, so every timing figure
here is an estimate. The router warns ``Net VDD has wires/vias outside die
area`` (GRT-0041), which has not been traced yet. The spine's hot spot was
not yet removed in this run.

6 Port buffers at their ports (routed partition views)
------------------------------------------------------

The routed top of commit cb27e62 failed the slew rule at 145 pins (up to
902 ps at SS on ``input401/A``): the scan ports of the slices lay on the
south edge under the slice columns, where no site is free, and global
placement put their buffers anywhere on the line from the port to the slice
pins at the spine, 176 um away, so the ports drove that wire themselves.

Commit f67b367 moves the scan ports of the slices to the free spans of the
south edge and adds a hook before detailed placement
(``cxp_top_port_buffers.tcl``) that moves every port buffer more than 5 um
from its port to the nearest core point, then runs ``repair_design`` on the
wires from there to the logic. Its first run (``make top-place
VIEW_STAGE=6_final``, 6 threads) left 16 buffers 98 um from their ports: the
channel between the slice columns has no free site at its south end, because
of the partitions' halos, and legalization moved them to the tracker channel.
The ports of the top's own chains (``scan_in[36]`` to ``[38]``) had no
buffer at all, because the chains are stitched after ``buffer_ports``.

Commit 751660f puts the second column's scan ports into the tracker channel
and inserts a buffer at each unbuffered port. The placed top then reads:

.. code-block:: text

   [INFO FLW-0060] Port buffers moved to their ports: 207, the farthest 199.1 um away; 3 inserted.
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 34 nets.
   worst slack max 0.25

and every port buffer stands within 8 um of its port (own script over
``3_place.odb``). Legalization still moved one cell 93 um (``max
displacement 93.0 u``), which was not traced.
