Slice placement: pin-side blockages
===================================

The first slice placement stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1248).
    PHY_EDGE_ROW_0_2_Left_1263
   [ERROR DPL-0033] detailed placement checks failed.

Every failing cell was a row end cap at the channel edge. The macro script
had held a 4 um strip beside each macro's pin edge to 50% density, to keep
room for the hold buffers of the macro inputs. The detailed placer treats
such a partial blockage as a hard one, and the end caps sat inside it.

The strips became soft blockages, which keep only global placement out.
The next run placed legally. Whether the strips leave enough room for the
hold buffers is not known until hold repair after the clock tree, which
was not run.
