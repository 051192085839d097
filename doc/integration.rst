Chaldene-CXP integration notes
==============================

1 Design
--------

Chaldene-CXP is a cross-die coherence proxy and snoop filter for one
die-to-die link of the I/O die. One block is placed per compute chiplet,
between the home agents and the link layer. It keeps shadow tags of the lines
that the chiplet may hold, answers a snoop that misses them at the fabric port
and forwards a snoop that hits over the link. The block is a hard macro in
ASAP7 of 251.262 x 359.64 um with a 40 x 40 um keep-out in its northeast corner,
built in two revisions, one for a 960 MHz clock and one for 1.0 GHz.

The fabric ports are on the west edge, the link ports on the east edge, the
AHB-Lite, reset and test ports on the south edge and the clock on the north
edge next to the keep-out. Ports, messages and registers are given in the
interface specification, and the implementation in the design specification.

2 Hand-off views
----------------

Each revision is delivered for every level (``cxp_slice``, ``cxp_tracker``
and ``cxp_top``) from the routed database. The chip team needs only the views
of ``cxp_top``, which contain the partitions. The table below lists the views.

=========  ==========================================================
View       Contents
=========  ==========================================================
GDS        layout with the partitions and the SRAM macros
LEF        abstract with pins, the keep-out and routing blockages up to M7
Liberty    timing model, one file for the slow and one for the fast corner
netlist    Verilog netlist after routing, with scan chains stitched
SPEF       parasitics at each corner
SDC        constraints for mode ``func`` and for mode ``shift``
=========  ==========================================================

Each Liberty model is written in a session with one corner loaded, so that
the fast model keeps the fast clock-to-output delays. The SRAM macros have
typical views only, so every timing figure through them is an estimate, and
the Liberty models carry that estimate.

The flow now runs the partitions and the top through placement. ``make views`` writes the partitions' LEF and Liberty views from
their placed databases for the top's own flow. The routed views of
``cxp_top`` in the table above are not built yet.

3 Clock and reset
-----------------

The block has one clock, ``clk``, which serves the fabric, link and AHB-Lite
ports. It must come from the link PHY's PLL at 960 MHz (or 1.0 GHz for the
later revision) in function and at 100 MHz for scan shift. No port is on an
asynchronous or divided clock. Every fabric, link and AHB-Lite signal must be
launched and captured by ``clk`` at the chip level.

``rst_n`` is active low and may be asserted and released at any time, because
the block synchronizes it with a two-flop synchronizer. It must be held low
for at least 4 cycles of ``clk``, with the clock running. After release the
block initializes its shadow tags in about 256 cycles and then raises
``lnk_proxy_up``. In test mode the pin drives the reset directly, so the
tester must meet the setup and hold of ``rst_n`` to ``clk`` itself.

4 Obligations of the neighbours
-------------------------------

The block keeps coherence only when the chiplet, the link layer and the home
agents follow the rules in section 8 of the interface specification. The
table below states who must follow each rule.

===================  ==========================================================
Neighbour            Obligation
===================  ==========================================================
chiplet              After a reset of the proxy, drop every cached line while
                     ``lnk_proxy_up`` is low, and raise ``lnk_link_up`` only
                     when that is done.
chiplet              Acknowledge a back-invalidate only after the home agent
                     has accepted any dirty write-back of the line.
home agents          Accept that write-back without waiting for ``fab_fill``.
chiplet              Acknowledge a back-invalidate that meets outstanding fill
                     data only after the data has arrived and been dropped.
home agents          Deliver outstanding fill data without waiting for
                     ``fab_fill``.
home agents          Accept snoop responses without waiting for ``fab_fill``
                     or ``fab_snp_req`` to progress.
home agents          Offer a snoop for a line only after every fill notice for
                     that line has been transferred on ``fab_fill``.
link layer           Follow the credit and link-state rules of section 4.3 of
                     the interface specification.
system               After a fatal link error (STATUS.LINK_FATAL), reset the
                     proxy and the chiplet together.
===================  ==========================================================

A fall of ``lnk_link_up`` while ``lnk_proxy_up`` is high cannot be recovered
by the link alone. Outstanding forwarded snoops are then never answered, so
the home agents must treat them as lost and the system must reset both ends.

5 Port timing budgets
---------------------

The budgets outside the block are given as percentages of the period and
count from the mean clock arrival at the block's port registers. Every input
goes straight to a register and every output comes straight from one. The
table below gives the time that the chip may use outside the block.

=============  ======  ==================  ==================
Ports          Share   At 960 MHz          At 1.0 GHz
=============  ======  ==================  ==================
``fab_*``      45%     468.7 ps            450.0 ps
``lnk_*``      40%     416.6 ps            400.0 ps
``ahb_*``      55%     572.9 ps            550.0 ps
=============  ======  ==================  ==================

The same share applies to input and output delay. The link budget assumes
that the link layer's registers sit next to the east edge of the block,
because the keep-out leaves only the east edge up to 319.64 um for the 262
link ports.

6 Placement on the die
----------------------

The 40 x 40 um keep-out in the northeast corner is reserved for the link
PHY's PLL, and the block places no cells in it. The clock pin is on the north
edge next to the keep-out, so the PLL output reaches it with a short wire.
The block is built for placement R0, with the fabric to its west and the link
to its east.

7 Power
-------

The supply pins of ``cxp_top`` are the VDD and VSS vertical straps on M7
across the whole block. The chip grid must connect to every strap. The block
uses M1 to M7 and leaves the layers above M7 to the chip.

The static IR-drop limit of 3% of the supply is spent inside the block
(1.5% in the top level and 1.5% in each partition), measured from the M7
pins. The drop of the chip's own grid down to those pins is outside this
budget and must be counted by the chip team. The analysis counts 3 mW for each
of the 16 256x128 SRAM macros and 2 mW for each of the two 128x64 macros, and
takes the cells' power from the activity of the sustained workload at the TT
corner.

8 Test
------

The block is fully scanned with 40 chains of at most about 1,000 flops each,
shifted at 100 MHz. The table below lists the test ports.

===============  ====  =====  =====================================================
Port             Dir   Width  Use
===============  ====  =====  =====================================================
``scan_en``      in    1      shift enable, also the test enable of every clock gate
``test_mode``    in    1      1 in test, drives the reset directly from ``rst_n``
``scan_in``      in    40     chain inputs
``scan_out``     out   40     chain outputs
===============  ====  =====  =====================================================

In function ``scan_en`` and ``test_mode`` must be tied or driven to 0.
Chains 0 to 31 belong to the four slices (eight each), 32 to 35 to the
tracker and 36 to 39 to the top's own registers.
