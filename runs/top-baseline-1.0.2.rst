Top baseline of release 1.0.2
=============================

1 Databases
-----------

The top ``cxp_top`` holds the fabric queues, the crossbar and the AHB-Lite
registers around four ``cxp_slice`` partitions and one ``cxp_tracker``
partition. Its own instances, hold and delay cells, cell area and workload
power were measured in both revisions of release 1.0.2, as the start of an
area and power recovery on the top. Every figure comes from the build of
the whole run of 968f624, on which the release runs were made
(``runs/reset-sweep.rst``), and every path below is in that ``build/``
folder. The build was only read. A search for files newer than the start
of the measurements found none in it afterwards.

Both revisions were read from the databases that the release signed off,
which are listed below. The 960 MHz sign-off configuration reads
``build/flow/cxp_top/results/asap7/cxp_top/base/6_final.odb``, which
``make top-close`` copies from the closed top. That file, the closed top
and the 1.0 GHz start database have the same md5 sum (``cd30aeff``).

=========  ==============================================  ==============================
Revision   Top database                                    Release sign-off run
=========  ==============================================  ==============================
960 MHz    ``build/eco/cxp_top/closed/6_final.odb``        ``build/signoff/cxp_top``
1.0 GHz    ``build/eco/cxp_top_1ghz/final/6_final.odb``    ``build/signoff/cxp_top_1ghz``
=========  ==============================================  ==============================

2 Instances and cell area
-------------------------

The top's own instances are its placed cells without the partitions and
without fill, tap and row-end cells. The count of
``scripts/check_floorplan.py`` (``instances:all`` with ``--targets``) equals
sign-off's ``placed_cells``, and the sum of the masters' areas over the own
instances equals sign-off's ``cell_area_um2``, which leaves out fill, decap
and tap cells. The table below gives both revisions.

=================================  ===========  ===========  ==============================================
Figure                             960 MHz      1.0 GHz      Source
=================================  ===========  ===========  ==============================================
Own instances                      10,114       10,114       ``check_floorplan.py --targets``
``placed_cells``                   10,114       10,114       sign-off ``report.json``, placement
Fill cells                         56,875       56,880       master count on the database
Tap and row-end cells              6,952        6,952        master count on the database
Partitions                         5            5            master count on the database
``cell_area_um2``                  1,395.379    1,395.496    sign-off ``report.json``, placement
Own sum of cell area (um2)         1,395.379    1,395.496    master areas on the database
Hold and delay cells (um2)         97.249       97.278       master areas, cells of section 3
Clock cells (um2)                  91.898       91.898       master areas, cells of section 3
=================================  ===========  ===========  ==============================================

The hold and delay cells take 7.0% of the top's own cell area, and the
clock cells 6.6%.

3 Hold and delay cells
----------------------

A cell of the top is counted when the flow's hold repair placed it
(``hold<N>``), when it is a hold pad (``cxp_hold_pad*``), when a hold pass of
the closing stage or of an ECO round placed it (``eco_hold_*``), or when it
is a delay cell of the kit (HB*, DLY*) on a data net. Buffers on clock nets
are clock cells. The kind of endpoint is found by following the chain of
hold cells back to its driver and on to its loads, through the input buffer
of a port (``inputN``, or ``port_buffer_N`` on the scan ports of the top's
own chains). The item ``holdcells:cxp_top`` of
``scripts/check_floorplan.py`` fails above 300 cells, and read as follows
on the 960 MHz top:

.. code-block:: text

   FAIL  holdcells:cxp_top  1334 hold and delay cells, limit 300, counting hold<N>,
                            cxp_hold_pad*, eco_hold_* and HB*/DLY* cells off the clock nets
         by placer: flow repair hold<N> 1224, flow pads cxp_hold_pad* 12,
                    closing and ECO eco_hold_* 98, kit delay cells HB*/DLY* 0
         other, by what drives the chain: logic output 127, register output 92,
                    port rst_n 6, port test_mode 3
         clock cells, not counted: 697 (trunk and taps 18, balance *_delay_* 380,
                    tree 187, dummy loads 112) on 610 clock nets

The script was run with the arguments of ``make check-targets``, the routing
layers given by hand and no pending list::

   openroad -python -no_splash -exit scripts/check_floorplan.py \
     --top build/eco/cxp_top/closed/6_final.odb \
     --slice build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.odb \
     --tracker build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.odb \
     --targets --route-layer cxp_top=M7 --route-layer cxp_slice=M6 --route-layer cxp_tracker=M6

The 1.0 GHz top, with the final databases of ``build/eco`` for all three
levels, gave the same lines, since its ECO rounds added and removed no cell
of the top. No HB or DLY cell is placed in the top. The count splits by
endpoint and placer as below, in both revisions.

===================  ===========  =================  ==============  =======
Endpoint             ``hold<N>``  ``cxp_hold_pad*``  ``eco_hold_*``  Total
===================  ===========  =================  ==============  =======
Fabric inputs        854          0                  19              873
Link inputs          25           0                  0               25
AHB inputs           17           0                  0               17
Scan SI pins         106          8                  4               118
Partition outputs    0            0                  73              73
Partition inputs     0            0                  0               0
Other                222          4                  2               228
Total                1,224        12                 98              1,334
===================  ===========  =================  ==============  =======

Most of the other cells lie in register-to-register paths of the top,
behind a logic cell (127) or a register output (92). The rest are the pads
and closing cells ahead of the reset synchronizer (``rst_n``, 6) and three
cells behind ``test_mode``. The 73 partition outputs are slice ``rsp_txn``
bits into the response stream buffers, all placed by the second hold pass
of the closing stage.

The count grew along the 960 MHz flow as follows, from the same script on
each stage's database alone.

==========================================================  =====
Database                                                    Count
==========================================================  =====
``build/flow/cxp_top/results/.../base/4_cts.odb``           1,223
``build/flow/cxp_top/results/.../base/5_1_grt.odb``         1,236
``build/flow/cxp_top/results/.../base/6_final_routed.odb``  1,236
``build/eco/cxp_top/closed_pass1/6_final.odb``              1,236
``build/eco/cxp_top/closed_pass2/6_final.odb``              1,334
``build/eco/cxp_top/closed/6_final.odb``                    1,334
==========================================================  =====

The 1.0 GHz rounds swapped eight hold buffers to SLVT and upsized two
(``BUFx2`` to ``BUFx3``), so some hold cells sit on paths that are also
setup-critical at 1.0 GHz. Five of the ten are on AHB input chains
(``ahb_hsel``, ``ahb_hready``, ``ahb_haddr[3]``) and five inside the top's
logic.

``tests/test_check_floorplan.py`` passes, and it fails on three copies of
the script with the limit raised to 400, with the port input buffer not
followed, and with the clock nets not traced. A temporary pending list with
a row for the item turned it to OPEN.

4 Power at TT
-------------

Sign-off's power check runs the workload (``test=workload``, with
``+period_ns=1.0`` at 1.0 GHz) on the final netlist and times it at TT with
the extracted parasitics. Each partition counts with the power of its own
sign-off run, which the check adds to the instance table, where the
partition rows are zero. The figures below come from
``build/signoff/cxp_top*/report.json`` of the whole run and equal those of
section 5. The shares of the hold cells and balance buffers are sums over
``power/instances.tsv`` of the cells of section 3.

===========================================  ==============  ==============
Figure (mW)                                  960 MHz         1.0 GHz
===========================================  ==============  ==============
``power_mw``                                 133.163         136.479
``macro_power_mw`` (partitions)              128.010         131.107
Each slice, from its own run                 27.784          28.426
Tracker, from its own run                    16.873          17.402
Top's own (``power_mw`` less macro)          5.153           5.372
``clock_power_mw``                           1.588           1.655
``sequential_power_mw``                      1.179           1.228
``combinational_power_mw``                   2.386           2.489
Hold and delay cells                         0.389 (7.6%)    0.406 (7.6%)
Clock balance buffers (``*_delay_*``)        0.545 (10.6%)   0.567 (10.6%)
All 697 clock cells                          1.567           1.633
``internal_power_mw``                        2.978           3.106
``switching_power_mw``                       2.155           2.246
``leakage_power_mw``                         0.020           0.021
Workload                                     5,568.448 ns    5,344.0 ns
Clock of the workload                        1.042 ns        1.000 ns
``workload_energy_nj``                       741.5           729.3
===========================================  ==============  ==============

The shares are of the top's own power. Sign-off's clock group holds every
cell whose output carries the clock, which is the 697 clock cells and the 24
clock gates (0.022 mW). The hold cells fall in its combinational group, and
the sequential group is the 1,417 scan flops.

5 Repeated power runs
---------------------

Sign-off's power check was run twice more on each top database
(``signoff run signoff/cxp_top.toml --only power -j 4 --out DIR``, and the
same with ``cxp_top_1ghz.toml``), from a checkout of release 1.0.2, one run
at a time, each into a folder of its own outside the build. The runs agree
with each other and with the whole run, as the table shows.

================================  ====================  =============  =========
Run                               ``power_mw``          instances.tsv  Check (s)
================================  ====================  =============  =========
``build/signoff/cxp_top``         133.1630953052308     ``c2594784``   351.9
``power_960_a``                   133.1630953052308     ``c2594784``   98.7
``power_960_b``                   133.1630953052308     ``c2594784``   89.4
``build/signoff/cxp_top_1ghz``    136.47900260775754    ``121c7e0a``   353.7
``power_1ghz_a``                  136.47900260775754    ``121c7e0a``   96.4
``power_1ghz_b``                  136.47900260775754    ``121c7e0a``   99.2
================================  ====================  =============  =========

The check times are those of ``report.json``. Each repeated run took under
two minutes of wall time. The whole run's checks took longer because they
shared the machine with its other checks. All eleven power figures of each run are equal to the
last digit, the instance tables are byte-equal (md5 shown), and so are the
activity files. The TT parasitics of two runs differ only in the SPEF's
date line.

A top run adds the newest complete sign-off report of each partition whose
inputs hold that partition's GDS, under ``build/signoff`` or beside the
run's own folder. The repeated runs took ``build/signoff/release_cxp_slice``
and ``release_cxp_tracker`` at 960 MHz and the ``_1ghz`` release runs at
1.0 GHz, while the whole run took ``cxp_slice``, ``cxp_tracker``,
``cxp_slice_1ghz`` and ``cxp_tracker_1ghz``. Both candidates of each
partition carry the same ``power_mw``, so the choice does not move the
figures.

6 Not run or not checked
------------------------

- Only sign-off's power check was run. Its activity comes from a
  simulation without cell delays, so glitch power is left out.
- ``make check-targets`` itself was not run. The script was run on the same
  databases, with the routing layers given by hand and without the pending
  list.
- Power was not run on the flow's routed top before the closing stage
  (``6_final_routed.odb``).

With the new item, ``make check-targets`` fails on both revisions of
release 1.0.2 while the count is above 300 and no row holds it in
``signoff/pending``. The row ``targets.holdcells.cxp_top`` now stands there.
