Top level ECO round 1 of the 1.0 GHz revision
=============================================

1 Start and plan
----------------

The start is the closed 960 MHz top (``make top-close``, SIGNOFF PASS with
+15.0 ps of setup at 1041.6 ps), 9,691 placed standard cells, 187 of them
SLVT. ``make eco-cxp_top-start`` copies it into
``build/eco/cxp_top_1ghz/start`` with its synthesized netlist. The
partitions are their 1.0 GHz ECO rounds, read through views written by
``make eco-top-views`` from their final databases and their 1.0 GHz
functional SDCs, one corner a session. The LEFs written from the ECO
databases are byte for byte the 960 MHz ones, which the top keeps.

The start was timed at 1000 ps by sign-off itself, ``signoff run
signoff/cxp_top_1ghz.toml -D round=start -j 4 --only timing``, which
extracts the top with the platform's rules and times the partitions by
their views.

.. code-block:: text

   fail setup/func/SS: -0.026656 ns (at least 0), u_slice1/rsp_valid to u_response.u_output_buffer.out_data[22]$_DFF_P_/D; 10 of 3516 endpoints miss, by 0.1109 ns in all
   pass output_setup/func/SS: 0.25564 ns (at least 0), u_slice3/scan_out[7] to scan_out[31]
   pass hold/func/FF: 0.003129 ns (at least 0), u_reset.tracker_reset$_DFF_P_/QN to u_ahb.local_increment[0]$_SDFF_PN0_/SI

Hold, output budgets, slew (240.6 ps at SS against 320 ps), port skew,
clocks, the SDC and the constraint checks passed at 1000 ps. The ECO
session, which reads sign-off's SS and FF parasitics of the start, gives
the same figures (-26.7 ps, -110.9 ps, hold +3.1 ps). The failing
endpoints fall into the two groups in the table below.

==============================================  =====  ===========  ==============================
Endpoints                                       Count  Worst slack  Start of the paths
==============================================  =====  ===========  ==============================
``u_response.u_output_buffer.out_data[*]``      4      -26.7 ps     ``u_slice1/rsp_valid``
``u_request.upd_valid[1,3]``, ``upd_addr[*]``   4      -12.7 ps     ``u_request.credit_one[1]``
``u_request`` snoop and update bus gate ENA     2      -3.0 ps      ``u_request.credit_one[1]``
==============================================  =====  ===========  ==============================

The response path starts at the slice view's output, 476.9 ps after the
slice's clock pin at SS, and passes 15 top cells into the output buffer:
a shared trunk of 11 cells (BUFx2, NOR2, AO21, NAND2x2, AO22, AOI221,
AO21, AND3, BUFx2, INVx1 and BUFx2, seven of them LVT) and an AOI211,
AO221, BUFx2 and AO21 per endpoint, mostly LVT. The request paths leave
the credit register through a BUFx6f and a BUFx12f and pass 18 to 22
NAND, NOR and AO gates of the credit and arbitration logic, all but one
or two LVT, into the update registers or the bus clock gates (ICGx1,
which stay RVT). An LVT to SLVT swap of an ASAP7 cell keeps its layout and
gains 15 to 25% of its delay, and about 260 ps of the response trunk and
230 ps of each endpoint's tail are LVT delay, so swapping the trunks and
the last gates (40 to 60 cells) should recover 27 ps with a margin. That
is about 0.6% of the start's cells against the 4% limit, and the SLVT
share would move from 1.9% to about 2.5%. Sizing and buffering are kept
for what the swaps leave.

2 Round 1
---------

``eco/cxp_top/round1.tcl`` reads the start with sign-off's SS and FF
parasitics and the 1.0 GHz views, and lists Vt swaps with
``eco/common/setup_swaps.tcl`` at a setup margin of 8 ps.
``eco/common/apply_swaps.tcl`` then makes them with ``swapMaster`` on the
routed start, so every wire is kept and nothing is routed again. The GDS is
merged with the partitions' ECO layouts (``ADDITIONAL_GDS`` on the flow's
command line), and the merged top holds the slice's and tracker's final
cells. The round took 75 s at 4 threads.

.. code-block:: text

   ECO start    setup WNS   -26.7 ps  TNS   -110.9 ps  hold WNS    3.1 ps  SLVT  1.93%
   [INFO RSZ-0051] Resized 54 instances: 0 up, 0 up match, 0 down, 54 VT
   ECO swapped  setup WNS     8.3 ps  TNS      0.0 ps  hold WNS    3.1 ps  SLVT  2.49%
   ECO pass 1: 0 launching registers to SLVT
   ECO 54 Vt swaps made, wires kept
   ECO nets without wires 0

The swaps are NAND2, NOR2, INV, BUF, AO221 and similar gates on the two
trunks and their endpoint tails, and the credit register's two fanout
buffers (BUFx6f, BUFx12f). No register needed SLVT. After the round the
worst path in the ECO session is the AHB write data into
``u_ahb.ahb_hrdata[13]`` (+8.3 ps). Sign-off reads that input path 8.4 ps
better (+16.7 ps). The likely cause is that ``eco_open.tcl`` reads the SDC
before the SPEF, so the reference register for the port budgets is picked
without parasitics, but this was not checked. Register to register paths
agree to 0.1 ps.

The round was run twice. The first run read the tracker's round 1, and was
repeated on the tracker's round 2 (three cells sized on its reset tree). The
start's timing and the 54 swaps came out the same.

3 Sign-off
----------

A first run, ``make eco-signoff-cxp_top-round1`` (``signoff run
signoff/cxp_top_1ghz.toml -D round=round1 -j 4``), passed 29 checks, timing
at 1000 ps among them, and failed ``levels`` and ``record``. ``levels``
looks for a passing run of each partition on the same GDS, and the
tracker's own run on its round 2 finished 7 minutes after the top's run had
started. ``record`` needs a row of the revision in the sign-off figures.
Neither came from the round. The recorded run, ``signoff run
signoff/cxp_top_1ghz.toml -D round=round1 -j 6 --record``, started after
both partitions had passed, gave SIGNOFF PASS with 30 checks.

.. code-block:: text

   pass slack:setup/func/SS: 0.016659 ns (at least 0), ahb_hwdata[3] to u_ahb.ahb_hrdata[13]$_SDFFE_PN0P_/D
   pass slack:hold/func/FF: 0.003129 ns (at least 0), u_reset.tracker_reset$_DFF_P_/QN to u_ahb.local_increment[0]$_SDFF_PN0_/SI
   pass clocks:slew/func/TT: 34.941 ps (at most 60), u_response.u_output_buffer.skid_valid$_SDFFE_PP0P_/CLK; 0 of 1417 pins over
   pass frozen:clock_tree: 0 changes
   pass equiv:registers: 1417 of 1417 registers' next states proved equal to the synthesised netlist
   pass levels:cxp_slice: /var/cache/cxp/build/eco/signoff_slice_round1/report.json says PASS
   pass levels:cxp_tracker: /var/cache/cxp/build/eco/signoff_tracker_round2/report.json says PASS
   pass goals:eco_touched_pct: 0.55722 (at most 4)
   SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The table below compares the start with round 1. The start's figures come
from ``signoff run signoff/cxp_top_1ghz.toml -D round=start --only timing``
and the round's from the recorded run (func mode).

==================================  ==============  ==============
Figure                              Start           Round 1
==================================  ==============  ==============
setup WNS, SS                       -26.7 ps        +16.7 ps
setup TNS, SS                       -110.9 ps       0
output setup, SS                    +255.6 ps       +255.6 ps
hold, SS                            +22.7 ps        +22.7 ps
hold, FF                            +3.1 ps         +3.1 ps
worst slew (limit 320 ps)           240.6 ps (SS)   240.6 ps (SS)
clock pin slew (limit 60 ps)        34.9 ps (TT)    34.9 ps (TT)
cells added, removed, moved         0               0, 0, 0
cells resized (Vt swaps)            0               54
share touched                       0               0.56%
SLVT share                          1.93%           2.49%
router markers                      0               0 (no routing)
frozen, equivalence                 not judged      pass, pass
DRC, LVS                            not run         pass, pass
power at the workload (TT)          not run         136.3 mW
sign-off verdict                    FAIL (slack)    PASS
==================================  ==============  ==============

``make eco-targets-cxp_top`` counts the same 54 resized cells (0.56% of
9,691) and 241 SLVT cells (2.49%). Hold is unchanged, because its worst
path runs along the scan chain through no swapped cell. The first,
unrecorded run read 118.8 mW of power on the same round, and the recorded
one 136.3 mW (the closed 960 MHz top read 133.0 mW). The difference was
not traced.

4 Revision checks
-----------------

The project's own checks ran on the final databases of the three rounds
with sign-off's SS and FF extraction of each (``REVISION=1ghz``), and all
passed.

.. code-block:: text

   flat_timing.func.slow.setup   WNS 7.5 ps     (ahb_hwdata[3] to u_ahb.ahb_hrdata[13])
   flat_timing.func.fast.hold    WNS 3.1 ps
   flat_timing.func.slow.hold    WNS 18.5 ps
   clock_report.cross_level.slow u_tracker.port_registers 40.1 ps from the top's mean, window 50.0 ps
   clock_report.cross_level.fast u_tracker.port_registers 18.9 ps from the top's mean, window 50.0 ps
   SCAN-SIM PASS (40 chains), XCHECK PASS (rtl, elab, gates-6_final-1ghz)
   check-targets RESULT PASS, ECO TARGETS PASS at every level

Flat setup at SS is 9.2 ps worse than sign-off's top figure on the same AHB
input path, because flat timing counts the port budgets from the mean
arrival of every register in the session, the partitions' included.
