Top sign-off and flat timing, first routed run
==============================================

The top was built from commit cb27e62 with the views of the routed
partitions (``make top-place top-gds VIEW_STAGE=6_final``, 8 threads):
synthesis, floorplan, placement, the scripted trunk, routing capped at six
detailed-route iterations, and the GDS merged with the partitions' GDS. It
was then signed off with ``signoff run signoff/cxp_top.toml -j 4
--record``, and timed flat with ``make flat-sta`` and ``make clock-report``
(``STAGE=6_final``).

1. Fixes before the run
-----------------------

The first top database of the routed partitions failed the grid check on
the VSS rail of row 0, which the die edge cut off, and the routing check on
46 markers where the top's M5 straps ended beside the slices' M5 pins and
die-edge ports sat on the top's straps. The core now keeps two rows clear of
the south and north edges, the partition grid has a halo of 0.6 um that ends
the top's lower straps short of each partition, horizontal ports are on M4
and vertical ports on M3. A first try without M5 straps stopped pdngen:

.. code-block:: text

   [ERROR PDN-0179] Unable to repair all channels.

The routed run then left 2 markers after detailed routing, and the grid
check passed.

The trunk script named each trunk net as its buffer. The netlist reader
stopped on it, and 14 trunk nets lost their parasitics:

.. code-block:: text

   ERROR: Cannot add cell `\\clk_tap_top_east' because a signal with the
   same name was already created

The script now names the nets ``NAME_net`` (tested by a clock-tree run on
a copy of the placed top, which gave the same arrivals), and
``flow/cxp_top/cxp_top_net_names.tcl`` renamed the 14 nets of the routed
database, with its SPEF extracted again. Only names changed.

2. Results
----------

The clock tree put the partitions' registers at 945 ps and the top's at
929 to 931 ps at SS (placement parasitics), after 470 leaf delay buffers and
12 delay buffers ahead of each partition tap. The flat clock report, with
extracted parasitics, gives the arrivals below.

==========================  =========================  ======================
Group (SS, flat)            Mean (min, max), ps        From the top's mean
==========================  =========================  ======================
top registers               918.7 (855.1, 949.8)       0
slice port registers        899.2 to 906.2             -36.7 to -29.8 ps
tracker port registers      945.3 (935.2, 962.1)       +43.4 ps
slice macro clock pins      836.9 to 843.8             63 ps ahead of the slice registers
==========================  =========================  ======================

The sign-off run (2,623 s for DRC on 188 of 936 windows, 1,528 s for
mutants) passed 23 checks: design, bench, coverage (100% of lines, 99.7% of
branches), mutants (28 of 30, 19 of 20 in control), rtl, equivalence,
crossings, placement, macros, grid, parasitics, power (131.8 mW at TT with
the partitions), IR drop (0.83% against 1.5%), corners, exceptions,
constrained, sdc, DRC (0 violations), LVS, levels and goals. It failed six,
among them these:

.. code-block:: text

   fail setup/func/SS: -0.032546 ns, u_request.snoop_valid[1] to u_request.upd_valid[1]/D; 32 of 3516 endpoints miss
   fail hold/func/FF: -0.031116 ns, scan_in[36] to u_request.fill_older[7]/SI; 60 of 3514 endpoints miss
   fail slew/func/TT: 340.77 ps (at most 60), u_request.fill_older[11]/CLK; 124 of 1417 pins over
   fail port_skew/func/SS/clk: 0.056089 ns (at most 0.05208); 2 of 747 port registers over
   fail slew/func/SS: 145 pins over; worst input401/A 0.902 ns (at most 0.32)
   fail rules/Short/M2: clk and obstruction at 211.267 359.595 um
   fail synth/test=workload: fails from seed3: Assertion failed in cxp_tb.dut.u_u_slice0.u_queue0

The structure check also failed on the zero fields of the fabric and
link messages and the unused bus bits. With them listed under
``[[allow]]`` (commit 38a4102) a run of that check alone passed.

The slew at ``input401`` is the buffer of ``scan_in[26]``, which global
placement pulled 176 um north of its port to the slice pins, so the port's
own wire carries the edge. The clock pin slews are behind the leaf delay
buffers of the top's trees. The short is the clock pin, whose region ended
at the keep-out's edge, so that its M3 shape reached 0.5 um inside. The
gate-level failure is an RTL assertion inside a slice, which the random
start reaches before the top's reset pipeline resets the slice.

Flat timing, with every level's SPEF and the test inputs held as the
sign-off modes hold them, gave the table below.

================  ==================================  ======================================
Session           Setup                               Hold
================  ==================================  ======================================
func, SS          -32.5 ps, 24 endpoints               -44.7 ps, 147 endpoints
func, FF          +188.4 ps                            -44.9 ps, 660 endpoints
shift, SS         +3,747 ps                            -44.7 ps, 168 endpoints
shift, FF         +3,951 ps                            -44.9 ps, 683 endpoints
================  ==================================  ======================================

The worst crossings are the slices' response FIFO outputs into the top's
response buffers (-43.5 ps at SS from ``u_slice2``). The slices' port
registers are clocked about 30 to 37 ps before the top's mean, and the
top's hold repair read the slice view's clock-to-output, which does not
carry that offset. A first flat run timed ``scan_en`` at speed in the
functional mode (-109.4 ps into the slices' scan enables) until the flat
sessions held the test inputs as sign-off does.

3. Not done
-----------

No repair of the routed top was run. The fixes above for the clock pin and
the trunk names are committed but were not rebuilt in this session.
