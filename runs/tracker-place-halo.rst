Tracker floorplan: macro placer halo
====================================

The first tracker run stopped in the macro stage, after the script had
placed both table macros:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Name: u_table.u_table_hi.u_macro
      Width  |             28.36 |    21.17

The macro placer still runs on fixed macros and first checks each with the
platform's 10 um halo, which is wider than the narrow core. MACRO_PLACE_HALO
is now 2 um, the same as the rows' halo, and the placer then reports that
no macro is left to place.
