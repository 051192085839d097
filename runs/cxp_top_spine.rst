cxp_top spine congestion at the forward pins
============================================

1 Design and inputs
-------------------

The placed top was routed globally on M2 to M7 with the kit's 25% layer
adjustment (``make top-groute``), from partition views written from the
placed partitions. Both runs below used the same synthesis, floorplan and
views, 4 threads, and placement density 0.45. The first run repeats the
global route of the placement in the top's placement record, on the current
database, which gave 249 overflow where that record gave 399 on an earlier
placement.

2 Diagnosis
-----------

In the congestion report of the first run, 96 of the 188 overflowed
global-route cells' overflow lay in the spine between x = 80 and 90 um, all
horizontal. The forward fields of ``u_slice0`` and ``u_slice2`` leave their
M5 pins there face to face (``fwd_addr``, ``fwd_txn``, ``fwd_src``,
``fwd_eb_index``, 83 per slice in 14.8 um), because the south slices are the
north master mirrored about x. Global placement put the forward merge and
part of ``u_response`` on the same rows, 320 cells in the 14 um bins at x =
77 and 84 um. Their pin access then took M2 and M4 where the snoop and update
broadcasts to column 2 also pass. A further 54 overflowed cells had
capacity 0: they hold partition pins inside the partitions' obstruction and
were routed through because the spine's cells beside them were full.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_00099_ ... net:slice_fwd_addr\[97\] net:slice_rsp_src\[34\]
                 net:snp_addr\[23\] ... net:u_request.upd_addr\[16\] ...
           comment: capacity:22 usage:23 overflow:1
           bbox = (82.0800, 177.8400) - (82.6500, 178.4100) on Layer -

3 Fix
-----

The floorplan now puts a soft placement blockage over the spine between the
westmost and eastmost forward-field pin of each slice column (73.296 to
88.104 um and 173.184 to 187.992 um). Global placement keeps out of it, and
repair and clock buffers may still be legalised into it. A partial blockage
at 10% kept the placer out equally well in a trial of global placement alone
(47 cells in the window instead of 620), but the legaliser took its rows as
blocked and failed on the 38 taps there:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (38).
    TAP_TAPCELL_ROW_648_1_6542

With the soft blockage, the two bins at x = 77 and 84 um hold 8 and 32 cells
(from resizing and legalisation), and setup after placement is -0.05 ps
against +0.82 ps before. The router's summary after the fix is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              619943         61106            9.86%             2 /  0 / 26
   M3              751177         58392            7.77%             0 /  0 /  0
   M4              572861         52931            9.24%             5 /  0 / 133
   M5              546365         26088            4.77%             1 /  0 /  2
   M6              351382         25882            7.37%             1 /  0 /  1
   M7              306343           644            0.21%             0 /  0 /  0
   Total          3148071        225043            7.15%             9 /  0 / 162

4 Figures
---------

The table below gives the overflow per layer before and after the fix.

=======  ======  =====
Layer    Before  After
=======  ======  =====
M2       67      26
M3       11      0
M4       142     133
M5       7       2
M6       22      1
M7       0       0
total    249     162
=======  ======  =====

The spine's usage at the three cuts is given in the table below. A net
counts once per layer when one of its guides on that layer spans the cut
inside the spine. Tracks are the raw tracks of the 11.88 um spine.

=======  =====  ======  ===========  ==========
Cut      Layer  Tracks  Nets before  Nets after
=======  =====  ======  ===========  ==========
west     M2     307     153          112
west     M4     247     122          117
west     M6     186     59           52
west     all    740     334          281
middle   M2     307     125          116
middle   M4     247     106          110
middle   M6     186     87           94
middle   all    740     318          320
east     M2     307     99           77
east     M4     247     54           65
east     M6     186     3            16
east     all    740     156          158
=======  =====  ======  ===========  ==========

The middle cut carries 320 nets on 740 tracks (43%), against the plan's 279
wires on 511 usable tracks.

5 What is left
--------------

The overflow that remains is all horizontal in the spine between x = 80 and
110 um, in 44 cells with at most 5 over capacity on M4. The merge cells now
stand east of the window, at x = 91 to 110 um, so the forward-field nets run
horizontally from the pins to them across the broadcast buses. Neither run
counts the capacity-0 cells any more. The remedy that remains is in the
slice's pins: spread over twice the span, the 83 forward-field pins of a
slice would leave the merge cells room between the facing pins. The slice's
pin script is not changed here. The detailed route decides whether the
remaining 162 matter.

Global route took 5 min 21 s before and 5 min 27 s after, most of it in the
router's 50 extra iterations.
