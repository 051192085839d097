Slice CI flow: supply pins of placement buffers
===============================================

The first ``make ci-flow`` through global placement failed its supply
check with 5,692 items, for example:

.. code-block:: text

   FAIL supply: place4220/VDD is not connected
   FAIL supply: [WARNING PSM-0039] Unconnected instance _17604_/VDD

Two causes showed. Timing-driven global placement adds buffers after the
grid is built, and nothing connected their supply pins. The grid check
also judged cells that were not yet on their rails. The stitch hook and the
repair hook now run ``global_connect``, and before detailed placement the
grid check covers the straps and macros only
(``check_power_grid -floorplanning``), with every supply pin still checked
for a connection.

After the fix the check passes on the slice:

.. code-block:: text

   supply: 38078 supply pins checked
   [INFO PSM-0040] All shapes on net VDD are connected.
   flow checks: pass on .../cxp_slice/base/3_3_place_gp.odb

Each check was then seen to fail once on a database and constraints spoiled
on purpose (a port name that matches nothing, u_bank0_hi moved onto
u_bank1_hi, one VDD pin disconnected):

.. code-block:: text

   FAIL sdc: [WARNING STA-0366] port 'snp_missing' not found.
   FAIL macros u_bank0_hi.u_macro and u_bank1_hi.u_macro overlap
   FAIL supply: _15468_/VDD is not connected
