Top timing: flow timer against sign-off
=======================================

1 Comparison
------------

The top's flow repairs setup and hold twice: after the clock tree
(``cxp_top_cts_post.tcl``, on placement estimates) and at global route (on
the global-route estimate). It does not repair after detailed routing. The
closing stage then times the routed top with sign-off's extraction and
mends what is left. In release 1.0.2 both repairs used
``HOLD_SLACK_MARGIN`` = 15 ps and ``SETUP_SLACK_MARGIN`` = 20 ps, on top of
the SDC's 8 ps hold and 31.3 ps setup uncertainty, which every slack below
already contains.

The flow's slack was compared with sign-off's endpoint by endpoint, hold at
FF and setup at SS, on the build of the whole run of 968f624 (release
1.0.2). Every path below is in that ``build/`` folder, and ``R`` stands for
``build/flow/cxp_top/results/asap7/cxp_top/base``. A difference is the
flow's slack minus sign-off's, so a positive difference means that the flow
is optimistic. Both timers read the partitions through their Liberty views.

The estimates after the clock tree put the east tap's registers about 30 ps
late against the other taps at FF, and they overstate long top-level
wires. Both make the flow optimistic on hold. Near the margins most
endpoints differ by less than 5 ps, and the exceptions are a few scan hops
in the east area and, at global route, the first flops behind the scan
inputs (section 6.3).

2 Sessions
----------

The flow's timer was rebuilt as OpenROAD-flow-scripts builds it:
``define_corners WC BC``, each corner's libraries by ``read_liberty
-corner`` (the kit's and the partitions' slow or fast views), the database,
the stage's SDC and the platform's ``setRC.tcl``. After the clock tree the
clock wires are timed as M5 and the nets from placement estimates, as in
``cxp_top_cts_post.tcl``. At global route the nets come from the stored
routes. The routed top reads its own SPEF once and without a corner, as
``final_report.tcl`` does. Sign-off times one mode and corner a session,
reads that corner's Liberty, the SPEF and then the SDC, and picks the
register nearest the mean clock arrival again at each corner. The sessions
are listed below.

======================  =========================================  ===============================  ======================================
Timer                   Database                                   Constraints                      Parasitics
======================  =========================================  ===============================  ======================================
Flow, clock tree        ``R/4_cts.odb``                            ``R/4_cts.sdc``                  placement estimate, clock on M5
Flow, global route      ``R/5_1_grt.odb``                          ``R/5_1_grt.sdc``                global-route estimate
Flow, routed            ``R/6_final_routed.odb``                   ``R/6_final_routed.sdc``         ``R/6_final_routed.spef``, once
Flow, closed top        ``R/6_final.odb``                          ``R/6_final.sdc``                ``R/6_final.spef``, once
Sign-off, routed        ``build/eco/cxp_top/start/6_final.odb``    ``constraints/cxp_top_*.sdc``    ``build/eco/cxp_top/start/extraction``
Sign-off, closed top    ``build/signoff/cxp_top/layout``           ``constraints/cxp_top_*.sdc``    ``build/signoff/cxp_top/parasitics``
======================  =========================================  ===============================  ======================================

Sign-off's figures of the routed top were read from
``build/eco/cxp_top/start/extraction/timing/{func,shift}/{SS,FF}/sta.tsv``,
which list every endpoint. ``build/eco/cxp_top/start/6_final.odb`` has the
md5 sum of ``R/6_final_routed.odb``, and ``R/6_final_routed.spef`` equals
sign-off's ``SS.spef`` and ``FF.spef`` there but for the date line. Each flow
database was also timed with ``constraints/cxp_top_shift.sdc``, which the
flow itself never reads.

The rebuilt sessions reproduce the flow's own worst slacks exactly, as the
table below shows (ps, functional SDC, over both corners).

======================  =========================================  ==========  ==========
Database                Flow's own report                          Setup       Hold
======================  =========================================  ==========  ==========
``4_cts.odb``           ``build/flow/.../4_cts_timing.rpt``        -11.51      14.55
``5_1_grt.odb``         ``build/flow/.../5_1_grt.json``            -32.28      15.03
``6_final_routed.odb``  ``build/flow/.../6_report.json``           -26.20      3.47
======================  =========================================  ==========  ==========

Sign-off reads the routed top at -20.62 ps setup (SS) and 4.76 ps hold (FF),
and the closed top at 8.48 ps and 12.46 ps.

3 Matching and classes
----------------------

An endpoint is compared when both timers name it, when sign-off's worst
path starts at the same pin as the flow's, and when the flow's worst path is
unchanged in the routed database. Unchanged means that every pin, cell and
net on the path, and the launch and capture clock networks from the ``clk``
port, have the same connections, masters and locations, with no move
tolerated. The global-route step added 197 cells (153 by
``repair_design``, 31 for setup, 13 hold buffers), resized 56 and moved 71,
five of them clock cells. After the clock tree a path that any of these
touch is left out. Between global route and routing no cell changed.

The classes are taken in this order: scan shift (an ``SI`` or ``SE`` pin, a
partition's ``scan_in`` or ``scan_en`` pin, a ``scan_out`` port, or a path
from ``scan_in``, ``scan_en``, ``test_mode``, a partition's ``scan_out``, or
``rst_n`` in the shift mode), output port, into a partition pin, out of a
partition pin, from an input port, and top-internal for the rest. Scan shift
hold compares the flow's functional session, which its repair reads, with
sign-off's shift mode. Scan shift setup compares the shift modes of both.
The other classes are in the functional mode.

In the tables, the 1% and 5% columns give the difference that 1% and 5% of
the matched endpoints exceed. "Near" counts the endpoints whose flow slack
is under 50 ps (hold) or 100 ps (setup), which are the ones that a repair
with the release margins acts on, and gives their worst difference.

4 Results
---------

4.1 After the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF compares as follows (``4_cts.odb`` against sign-off of the routed
top, ps). In the functional mode 2,816 of 3,684 common endpoints match (117
left out for another startpoint, 308 for a changed path, 443 for a changed
clock), and for scan shift 3,300 of 5,130.

==================  =======  ======  ======  ======  ======  ====  ==========
Class               Matched  Worst   1%      5%      Median  Near  Near worst
==================  =======  ======  ======  ======  ======  ====  ==========
Top-internal        450      17.27   12.78   9.53    -0.11   279   2.91
Input port          511      2.99    2.00    0.98    -1.83   493   2.18
Into partition      311      22.03   19.79   7.38    -5.33   15    -16.04
Out of partition    158      7.45    7.39    7.10    5.72    1     4.48
Output port         127      20.74   20.48   19.39   16.16   0     --
Scan shift          1745     48.47   5.43    1.00    -0.29   1263  11.52
==================  =======  ======  ======  ======  ======  ====  ==========

Setup at SS compares as follows. 2,404 of 3,685 functional endpoints match
(470 other startpoint, 366 changed path, 445 changed clock), and 2,962 of
5,131 in the shift mode. No top-internal endpoint within 100 ps matches,
since the global-route repair changed each of their paths or sign-off
found another startpoint.

==================  =======  ======  ======  ======  ======  ====  ==========
Class               Matched  Worst   1%      5%      Median  Near  Near worst
==================  =======  ======  ======  ======  ======  ====  ==========
Top-internal        46       34.29   34.29   23.25   17.93   0     --
Input port          528      72.69   23.62   6.95    -2.41   55    12.81
Into partition      300      39.67   39.06   33.08   13.20   0     --
Out of partition    144      -0.20   -0.98   -4.31   -7.56   0     --
Output port         127      44.79   23.60   16.41   -16.68  0     --
Scan shift          1838     47.24   43.06   31.39   0.81    0     --
==================  =======  ======  ======  ======  ======  ====  ==========

4.2 After global route
~~~~~~~~~~~~~~~~~~~~~~

Hold at FF compares as follows (``5_1_grt.odb``). 3,586 of 3,684 functional
endpoints match (98 other startpoint), and 5,028 of 5,130 for scan shift.

==================  =======  ======  ======  ======  ======  ====  ==========
Class               Matched  Worst   1%      5%      Median  Near  Near worst
==================  =======  ======  ======  ======  ======  ====  ==========
Top-internal        546      16.52   11.94   7.01    1.36    329   3.47
Input port          644      7.46    3.46    2.36    -1.46   612   3.67
Into partition      612      32.07   20.90   10.37   0.02    15    -12.01
Out of partition    161      3.37    2.06    1.57    -0.71   2     2.06
Output port         130      22.14   20.86   20.47   13.05   0     --
Scan shift          2939     108.60  20.34   14.03   0.88    1453  26.88
==================  =======  ======  ======  ======  ======  ====  ==========

Setup at SS compares as follows. 3,392 of 3,685 functional endpoints match
(293 other startpoint), and 4,995 of 5,131 in the shift mode.

==================  =======  ======  ======  ======  ======  ====  ==========
Class               Matched  Worst   1%      5%      Median  Near  Near worst
==================  =======  ======  ======  ======  ======  ====  ==========
Top-internal        161      22.20   21.80   19.04   -6.46   12    15.98
Input port          692      48.54   20.03   10.07   -6.25   101   23.62
Into partition      591      33.43   22.65   13.02   -3.14   0     --
Out of partition    325      30.67   24.72   15.23   0.71    26    14.38
Output port         130      38.11   16.38   10.62   -9.09   0     --
Scan shift          3166     57.90   24.31   18.71   -2.41   0     --
==================  =======  ======  ======  ======  ======  ====  ==========

4.3 Routed
~~~~~~~~~~

On the routed top both timers read the same database and SPEF. Hold
compares as follows (3,649 of 3,684 functional endpoints match, 35 with
another startpoint, and 5,091 of 5,130 for scan shift).

==================  =======  ======  ======  ======  ======  ====  ==========
Class               Matched  Worst   1%      5%      Median  Near  Near worst
==================  =======  ======  ======  ======  ======  ====  ==========
Top-internal        599      0.33    0.28    -0.86   -2.04   420   0.28
Input port          645      -0.36   -0.52   -0.77   -2.09   619   -0.36
Into partition      621      0.22    -0.25   -0.46   -6.08   15    -6.73
Out of partition    161      3.54    3.50    3.44    3.22    2     2.12
Output port         130      6.12    6.12    6.12    1.58    28    1.88
Scan shift          2939     5.16    2.78    -0.61   -6.30   1442  1.83
==================  =======  ======  ======  ======  ======  ====  ==========

Setup at SS is equal on every register path. Port paths differ by the
5.59 ps between the flow's reference register and sign-off's (section 6.2).
3,517 of 3,685 functional endpoints and all 5,131 shift endpoints match.

==================  =======  ======  ======  ======  ======
Class               Matched  Worst   1%      5%      Median
==================  =======  ======  ======  ======  ======
Top-internal        243      0.00    0.00    0.00    0.00
Input port          705      0.00    -5.59   -5.59   -5.59
Into partition      621      0.00    0.00    0.00    0.00
Out of partition    325      0.00    0.00    0.00    0.00
Output port         130      5.59    5.59    5.59    5.59
Scan shift          3166     1.10    1.10    1.10    1.10
==================  =======  ======  ======  ======  ======

4.4 Hold endpoints under 8, 15 and 23 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below counts the endpoints under each hold slack at FF over every
endpoint of each session. The flow's functional sessions also time the 1,441
``SE`` pins and five partition ``scan_en`` pins, which sign-off's
functional mode holds constant. On the 3,684 endpoints that sign-off's
functional mode shares, ``4_cts.odb`` counts 0, 2 and 1,415.

======================================  =========  ====  =====  =====
Session                                 Endpoints  < 8   < 15   < 23
======================================  =========  ====  =====  =====
Flow, ``4_cts.odb``, functional SDC     5130       0     2      1462
Flow, ``4_cts.odb``, shift SDC          5131       1     11     1226
Flow, ``5_1_grt.odb``, functional SDC   5130       0     0      1365
Flow, ``6_final_routed``, functional    5130       1     165    1440
Sign-off, routed top, functional        3684       1     24     1284
Sign-off, routed top, shift             5131       1     25     1285
Sign-off, closed top, functional        3684       0     22     1259
======================================  =========  ====  =====  =====

The 24 endpoints under 15 ps at sign-off are all ``SI`` pins, 23 scan hops
and the first flop behind ``scan_in[37]``. After the clock tree the flow
read the 23 hops at 15.0 to 17.3 ps. Twenty of them read 0.1 to 0.8 ps lower
at sign-off, and ``u_request.g_snoop_slot[3].stored[23]``,
``u_request.credit[15]`` and ``u_request.upd_older`` 2.3 to 3.6 ps lower.
``u_ahb.rx_error_entry[1]$_SDFF_PN0_/SI`` read 16.28 ps after the clock tree
and 16.51 ps at global route, against 4.76 ps at sign-off, on an unchanged
path. The first flop behind ``scan_in[37]``
(``u_request.snp_txn[20]$_DFF_P_/SI``) read 50.69 and 36.44 ps against
14.81 ps.

5 Clock step with the clock model
---------------------------------

The clock step now estimates the clock wires with the model fitted to the
routed top (``flow/cxp_top/cxp_top_clock_model.tcl``,
``runs/top-clock-model.rst``). The same ``4_cts.odb`` was timed as the flow
now times it, with that model, and compared with sign-off's timing of the
routed top, hold at FF in the functional mode. The comparison's own lines
read::

  hold    endpoints left 5130, right 3684, common 3684, matched 2852; left out: start 81, path 308, clock 443, no path 0
  hold    class              count    worst       1%       5%   median    least   near    worst  worst endpoint (left, right)
  hold    top_internal         481    10.94     9.45     5.70    -0.08   -12.12    307     7.24  u_response.g_stream[2].u_buffer.g_slot[0].stored[23]$_DFF_P_/D (101.51, 90.57)
  hold    input_port           511     4.25     3.31     2.32    -0.79   -17.04    493     3.70  u_request.g_snoop_slot[2].u_gate.u_icg/ENA (130.01, 125.76)
  hold    into_partition       313    13.83    10.86     8.05    -3.42   -22.41     15    -4.32  u_slice0/cmp_eb_index[0] (216.64, 202.81)
  hold    out_of_partition     161    25.58    22.67     7.36     4.73    -4.81      2     6.43  u_ahb.rx_drop_index[2]$_SDFF_PN0_/D (104.36, 78.78)
  hold    output_port          127     6.89     6.88     6.85     0.10   -12.86     31    -2.13  lnk_tx_valid (110.81, 103.91)
  hold    scan_shift          1259    49.29     7.18     1.41     0.04   -30.58   1201    12.22  u_request.g_snoop_slot[2].stored[55]$_DFF_P_/SI (66.77, 17.48)

The table below gives the worst optimistic difference of each class and the
worst near the margin (flow slack under 50 ps), against the estimate of
section 4.1. Here scan shift compares the functional mode of both timers
(1,259 ``SI`` endpoints), in which the M5 estimate gives the same 48.47 and
11.52 ps as in section 4.1.

==================  ==============  ==============  ==============  ==============
Class               M5 estimate     M5 estimate     Clock model     Clock model
                    worst           near worst      worst           near worst
==================  ==============  ==============  ==============  ==============
Top-internal        17.27           2.91            10.94           7.24
Input port          2.99            2.18            4.25            3.70
Into partition      22.03           -16.04          13.83           -4.32
Out of partition    7.45            4.48            25.58           6.43
Output port         20.74           --              6.89            -2.13
Scan shift          48.47           11.52           49.29           12.22
==================  ==============  ==============  ==============  ==============

The endpoints nearest the margin with the largest optimism are the two
scan hops below. Every other endpoint near the margin differs by less than
7.3 ps.

==========================================  ==========  ==========  ==========
Endpoint                                    Flow        Sign-off    Difference
==========================================  ==========  ==========  ==========
``u_ahb.rx_error_entry[1]/SI``              16.98       4.76        12.22
``u_ahb.forward_increment[0]/SI``           33.49       24.46       9.03
==========================================  ==========  ==========  ==========

6 Causes
--------

6.1 Clock arrival
~~~~~~~~~~~~~~~~~

The estimates put the top's register clocks late by an amount that depends
on the trunk tap. The table below gives the flow's clock arrival minus
sign-off's at the 1,417 top registers, by tap (ps, mean of early and late
as the SDCs measure it).

============================  =========  ============  ============  ============  ============
Tap                           Registers  Clock tree    Clock tree    Global route  Global route
                                         FF            SS            FF            SS
============================  =========  ============  ============  ============  ============
``clk_tap_top_east``          266        24.3 to 39.4  44.4 to 65.0  32.3 to 46.3  54.9 to 74.5
``clk_tap_top_spine_east``    14         12.0 to 14.5  21.4 to 25.5  17.2 to 18.8  31.0 to 33.7
``clk_tap_top_spine_west``    482        1.3 to 7.3    7.9 to 16.4   13.1 to 17.4  27.1 to 33.6
``clk_tap_top_west_north``    7          4.7 to 4.8    15.3 to 15.5  12.2 to 12.7  27.7 to 28.1
``clk_tap_top_west_south``    648        1.2 to 7.3    10.1 to 20.0  10.1 to 16.0  23.9 to 33.9
============================  =========  ============  ============  ============  ============

At FF the east tap's registers are estimated about 30 ps later, relative to
the west taps, than they are routed. A path launched on the east tap and
captured on a west tap therefore reads about 30 ps more hold slack in the
flow than at sign-off. The flow's routed session puts every register 5.6 to
11.3 ps early at FF, because it reads a single SPEF in a session with two
corners. Its SS arrivals equal sign-off's to 0.01 ps.

6.2 Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival.
The flow picks it once in ``cxp_top_cts_post.tcl``
(``u_response.g_stream[1].u_buffer.g_slot[0].stored[10]``) and carries it
in ``4_cts.sdc`` to ``6_final_routed.sdc``. Sign-off picks
``u_request.snoop_waits_fill[1]`` at SS and ``u_request.upd_addr[17]`` at FF
on the routed top. Even on equal parasitics this moves every port path by
5.59 ps at SS and by up to 6.12 ps at FF (output ports). After the clock tree
and at global route the reference register's own estimate error is added,
which gives the output ports' hold medians of 16.16 and 13.05 ps.

6.3 Long top-level wires
~~~~~~~~~~~~~~~~~~~~~~~~

Both estimates overstate the delay of long top-level wires, which routing
puts on the upper layers, and hold reads optimistic in proportion to the
wire. The path from ``scan_in[36]`` to
``u_request.g_snoop_slot[2].stored[55]$_DFF_P_/SI`` runs about 180 um from
the south edge through ``port_buffer_0776``, ``wire1333`` and two hold pads.
Its wire into ``cxp_hold_pad1802`` took 62.5 ps after the clock tree,
51.7 ps at global route and 40.5 ps routed, and the endpoint read 65.95,
44.36 and 17.22 ps (sign-off 17.48 ps). The scan hop into
``u_ahb.u_rx_error_count.count[26]$_SDFF_PN0_/SI`` crosses the die through
six repeaters and read 325.66 ps at global route against 217.06 ps at
sign-off. Such endpoints set the worst columns of section 4.

The endpoints near the margins are short paths, and all but a few differ by
less than 5 ps. The exceptions are the scan hops into
``u_ahb.rx_error_entry[1]`` (11.5 and 11.7 ps after the clock tree and at
global route), ``u_ahb.forward_increment[0]`` (9.0 and 7.5 ps) and
``u_request.fill_waits_fill[13]`` (5.4 and 5.7 ps), and at global route the
first flops behind ``scan_in[36]`` to ``scan_in[38]`` (26.9, 21.6 and
17.5 ps).

7 Cross-checks
--------------

Three further comparisons bound the figures above (hold at FF, ps).

=================================================  =======  ======  ======  ======
Comparison                                         Matched  Worst   1%      Median
=================================================  =======  ======  ======  ======
Sign-off closed top against sign-off routed top    3501     2.78    0.49    0.00
Closing stage's own sessions against sign-off      1        0.00    0.00    0.00
Closing stage's flat session against sign-off      96       -0.00   -0.00   -76.23
=================================================  =======  ======  ======  ======

On the endpoints that the closing stage left untouched, sign-off of the
closed top agrees with sign-off of the routed top within 0.67 ps on
top-internal paths and 2.78 ps on partition pins and scan hops. The larger
of these were not traced, and the closing stage's nearby edits are the
likely cause. The closing stage's view-based sessions
(``build/eco/cxp_top/start/timing/func_WC.txt`` and ``func_BC.txt``) equal
sign-off's figures to 0.01 ps on the 167 setup and 1 hold endpoints that
they list. Its flat session (``func_flat_BC.txt``), which reads the
partitions' netlists, puts 73 slice-to-top paths 59.4 to 82.8 ps lower than
the views do, and 19 input-port paths 14.0 ps lower, likely because its mean
clock arrival includes the partitions' registers. Neither the flow nor
sign-off sees that difference, so it lies outside every figure of
section 4.

8 Margins
---------

A hold margin must cover the flow's optimistic difference on the endpoints
that its repair leaves at the margin. A first reading of sections 4.1 and
4.2 took a reserve of 5 ps, because untouched endpoints moved by up to
2.8 ps at sign-off between the routed and the closed top (section 7) and
one build is one sample. It gave the margins below (ps), beside those of
release 1.0.2.

=================  =====  ==========  ===============================  =======  ===========  =======
Step               Check  Worst, all  Worst near the margin            Reserve  First        Release
                                                                                reading      1.0.2
=================  =====  ==========  ===============================  =======  ===========  =======
After clock tree   Hold   48.47       11.52 (scan hop)                 5        17           15
Global route       Hold   108.60      11.74 (scan hop)                 5        17           15
Global route       Hold   --          26.88 (first flop, ``scan_in``)  5        32           pads
After clock tree   Setup  72.69       12.81 (fabric input)             5        18           20
Global route       Setup  48.54       23.62 (AHB input)                5        29           20
=================  =====  ==========  ===============================  =======  ===========  =======

A uniform hold margin that covered every matched endpoint would be 54 ps
after the clock tree. ``4_cts.odb`` has 2,562 endpoints under 54 ps and 453
under 17 ps, so such a margin would pad nearly six times as many endpoints
for paths that hold at least 14.8 ps at sign-off. The first flops behind
the top's ``scan_in`` ports had hand pads (``cxp_hold_pad`` in
``cxp_top_cts_post.tcl``), which gave them 36.3 to 44.4 ps at global route,
above the 32 ps that they need. After the clock tree the 20 ps setup margin
covers the 12.8 ps and the reserve, but that figure rests on 55 fabric-input
endpoints only, since no setup-critical register path of the top matched.
At global route the AHB read-data and error registers
(``u_ahb.ahb_hrdata[*]``, ``u_ahb.rx_error_entry[4:6]``) read 16 to 24 ps
above sign-off. The setup rows leave out scan shift, which has nanoseconds
of slack.

The flow's margins were set again from the clock model's differences at
the clock step (section 5) and from section 4.2 at global route. Each is
the worst optimistic difference near the margin plus 2.8 ps, the largest
change of an endpoint that the closing stage did not touch. The margins and
their settings are derived in section 13.1 of the plan (``doc/plan.rst``),
which supersedes the first reading above.

9 Scripts
---------

``scripts/timer_correlation.tcl`` writes one database's endpoint slacks,
worst paths, register clock arrivals and netlist. It reads
``CORRELATION_ODB``, ``CORRELATION_SDC``, ``CORRELATION_PARASITICS``
(``placement``, ``global_routing`` or a SPEF), ``CORRELATION_OUT``, and
``CORRELATION_SDC_LATE=1`` for a project SDC, with ``CORNERS``,
``WC_LIB_FILES``, ``BC_LIB_FILES`` and ``PLATFORM_DIR`` as the flow sets
them. In a checkout of release 1.0.2 with its build, the session after the
clock tree is made as follows:

.. code-block:: sh

   R=build/flow/cxp_top/results/asap7/cxp_top/base
   for v in WC_LIB_FILES BC_LIB_FILES CORNERS; do
     export $v="$(make -s --no-print-directory -C $FLOW_HOME \
       DESIGN_CONFIG=$PWD/flow/cxp_top/config.mk PROJECT_ROOT=$PWD \
       print-$v 2>/dev/null | tail -1 | sed 's/^[A-Z_]*: //')"
   done
   export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
   CORRELATION_ODB=$R/4_cts.odb CORRELATION_SDC=$R/4_cts.sdc \
   CORRELATION_PARASITICS=placement CORRELATION_OUT=cts_func.tsv \
     openroad -no_init -no_splash -threads 2 -exit scripts/timer_correlation.tcl

``scripts/timer_correlation.py`` matches and summarizes two sources, each
``flow:TSV``, ``signoff:MODE_FOLDER`` or ``stage:SLOW,FAST``:

.. code-block:: sh

   scripts/timer_correlation.py --mode func --left flow:cts_func.tsv \
     --right signoff:build/eco/cxp_top/start/extraction/timing/func \
     --right-netlist routed_func.tsv

It stops with status 2 on a missing or empty file, an unparsed line or a
file without its end line, and with status 1 when no endpoint matches.
``tests/test_timer_correlation.py`` passes. The sessions' outputs were kept
outside the build and are not part of the repository.

10 Not compared
---------------

The following were not compared:

- endpoints whose path, nets or clocks changed between ``4_cts.odb`` and the
  routed top (868 of 3,684 for hold, 1,281 of 3,685 for setup), and those
  with another startpoint at sign-off,
- paths inside the partitions, and the partitions' views against flat
  timing beyond the 96 endpoints of section 7,
- the typical corner, the 1.0 GHz revision, and the placed top before the
  clock tree,
- setup in the shift mode as a margin, since it holds at least 3.7 ns at the
  10 ns shift period,
- sign-off's Liberty copies of the sequential cells, whose clock-gate arcs
  have no ``when`` condition, against the kit's, apart from the rest,
- the global-route stage with the clock model. Section 5 gives hold after
  the clock tree in the functional mode only.

The shift-mode sessions of ``4_cts.odb`` pick their reference register on
an estimate whose clock wires are timed as signal wires, because no clock
exists before the SDC is read. The scan shift hold figures therefore come
from the functional sessions. The shift-mode sessions read ``rst_n`` into
``u_reset.u_reset_sync.stage_first`` at -13.47 ps after the clock tree and
-10.11 ps at global route, where sign-off's shift mode reads 9.26 ps. The
flow's functional SDC has no hold check on ``rst_n``.
