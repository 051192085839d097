cxp_top global and detailed route
=================================

1 Design and inputs
-------------------

The top was routed on M2 to M7 from the clock-tree database of the clock
record (``make top-route``), with the views of the placed partitions and 4
threads. The routing settings are in the top's flow configuration and its
pre-route hook (``cxp_top_groute_pre.tcl``).

2 Runs
------

2.1 Clock spacing rule
~~~~~~~~~~~~~~~~~~~~~~

With the kit's 25% layer adjustment, global route of the tree's database
kept overflow in the spine. It then dropped the tree's spacing rule from one
clock net at a time and restarted its 30 extra iterations after each:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_top_west
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_tap_top_west_regs

After 169 iterations in 17 minutes the run was stopped. The pre-route hook
now removes the rule from all 77 nets that carry it.

2.2 Incremental route
~~~~~~~~~~~~~~~~~~~~~

The next run finished global route with 130 overflow (M2 37, M4 88, M6 5,
at most 2 over capacity in a cell). The incremental route that follows the
flow's repair at global route was then silent for 10 minutes, and was
stopped. With that repair skipped (``SKIP_INCREMENTAL_REPAIR = 1``), the
incremental route after power recovery stopped the stage, because it is run
without leave to end congested:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0116] Global routing finished with congestion.

2.3 Layer adjustment 15%
~~~~~~~~~~~~~~~~~~~~~~~~

The pre-route hook now sets the adjustment to 15% on M2 to M7 (the setting
made in the floorplan's routing script does not reach this stage). Global
route then ended without overflow after 8 extra iterations, in 1 min 49 s:

.. code-block:: text

   M2              709816         67841            9.56%             0 /  0 /  0
   M4              639175         51289            8.02%             0 /  0 /  0
   M6              400862         24887            6.21%             0 /  0 /  0
   Total          3525247        228052            6.47%             0 /  0 /  0

The detailed router fell from 3,163 markers after its first iteration to 47
after the fifth and then held:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47.
   Viol/Layer          M4     M5     M6
   Metal Spacing        1     20     19
   Short                0      1      5
   eolKeepOut           0      1      0

Each stubborn-tile iteration took about 8 minutes and 15 GB, so the run was
stopped in its 8th iteration at 46 markers, and the router now ends after
its 6th iteration (``DETAILED_ROUTE_END_ITERATION = 6``).

The run that followed ended after iteration 6 with 46 markers in 54 minutes
of detailed route, and the final stage wrote the database, DEF, netlist and
SPEF. The flow's own IR analysis then stopped the report
(``[ERROR PSM-0069] Check connectivity failed on VSS``), on the VSS pins of
the taps and fillers in row 0 at the die's south edge.

3 Sign-off of the routed top
----------------------------

``signoff run signoff/cxp_top.toml --only placement,macros,grid,routing,
slack,clocks,sdc`` was run on this database, with the views of the placed
partitions. Its findings are given in the table below.

=========  ======  ==========================================================
Check      Result  Figure
=========  ======  ==========================================================
placement  pass    4 of 4
macros     pass    11 of 11
grid       fail    62 VSS pins and shapes cut off, row 0 at the south edge
routing    fail    46 markers, 9 shorts between supply and signal
slack      fail    setup -77 ps at SS (26 endpoints), hold -58 ps at SS and
                   -24 ps at FF (``scan_in[33]`` to ``u_tracker/scan_in[1]``)
clocks     fail    clock-pin slew 213 ps at TT against 60 (41 of 1,417 pins,
                   AHB counter registers); the other 8 items pass
sdc        pass    20 of 20
=========  ======  ==========================================================

The verdict was ``SIGNOFF FAIL`` (not signed off), with grid, routing, slack
and clocks failed and the other checks left out.

Two causes make the markers. The top's M5 supply straps in the spine end
at the north slices' edge beside their M5 pins (y = 185.64 um, one marker
every 5.4 um, the strap pitch). Port pins on the die's west, south and east
edges stand on the top's own M5 and M6 straps there and short to them. A
halo on the partitions' macro grid and port placement off the strap tracks
are the fixes; neither has been run.

4 Not done
----------

The GDS merge stopped first on the tracker's register file, which has no
layout. With ``GDS_ALLOW_EMPTY`` naming ``fake.*`` it merged the routed
partitions' GDS (63 MB), after the sign-off run had started. DRC, LVS, power, IR,
equivalence and the function checks were not run on the top. Every timing
figure rests on the views of the placed partitions, whose registers are
timed from an ideal clock at the pin. The views of the routed partitions
give 351 ps (slice) and 350 ps (tracker) of clock-tree path at SS, so the
trunk must be balanced again from them before these figures mean much.
