Chaldene-CXP design specification
=================================

1 Design
--------

Chaldene-CXP is the coherence proxy and snoop filter that is placed between
the home agents of the I/O die and the die-to-die link to one compute chiplet.
It keeps shadow tags of every line that the chiplet may hold. A snoop that
misses both the shadow tags and the eviction buffer is answered at the fabric
port with an invalid response, and a snoop that hits is forwarded over the
link and answered with the chiplet's reply. Fill notices from the home agents
keep the shadow tags current. When a fill finds its set full, a victim is
moved to the eviction buffer and back-invalidated over the link.

The design runs on one clock at 960 MHz in ASAP7 and has 18 SRAM macros. The
requirements plan about 126,000 placed instances, and section 11.3 gives the
sizes that the first placements reached. The ports, message formats, registers and the
outcome of colliding requests are given in the interface specification, which
is the reference for the testbench. This document gives the implementation.

The design is split into three levels, which are both the RTL modules and the
sign-off levels. The table below lists them.

=============  =========================  ==========================================  ============
Level          Instances                  Contents                                    Cells
=============  =========================  ==========================================  ============
cxp_slice      4 (u_slice0 to u_slice3)   shadow tags of one quarter of the line      24,000 each
                                          addresses, set pipeline, eviction buffer,
                                          output FIFOs, back-invalidate queue
cxp_tracker    1 (u_tracker)              256-entry table of messages on the link,    20,000
                                          free-entry map, link queues and credits
cxp_top        1                          fabric queues, request order, crossbar,     10,000 own
                                          response merge, AHB-Lite registers,
                                          reset synchronizer
=============  =========================  ==========================================  ============

The cell counts in the table are the requirements' estimate. The eviction
buffer size ``EB_ENTRIES`` (32 planned, 16 to 48 allowed) sets the size of
the slice most, and the RTL sets it to 48, the allowed size that comes
nearest the estimated total of 126,000 instances. The planned size is
corrected to the measured placed count: 103,000 instances, which
``make check-targets`` holds within 5%. The table below gives the estimate,
the corrected plan and the count measured in the whole sign-off run of
commit ebf68ec (placed cells and macros of the routed databases, without
taps, fill and decap).

=============  ==================  ==============  =====================
Level          Requirements'       Corrected plan  Measured, ebf68ec
               estimate
=============  ==================  ==============  =====================
cxp_slice      24,000 each         20,800 each     20,791 each
cxp_tracker    20,000              9,400           9,364
cxp_top own    10,000              9,700           9,690
total          126,000             103,000         102,218
=============  ==================  ==============  =====================

The slice comes out smaller than estimated because its shadow tags are in
four SRAM macros, each counted as one instance, and its queues are only a
few entries deep. The tracker is under half its estimate because its
256-entry message table is held in two register-file macros
(fakeregfile_128x64) and not in flops. No logic is added to reach a size and
no function is cut. Every area and timing figure marked (estimate) in this
document will be replaced by the measured figure from the runs.

2 Addresses and shadow tags
---------------------------

A line address (LA) has 40 bits. ``LA[1:0]`` selects the slice, ``LA[2]`` the
set bank within the slice, ``LA[10:3]`` the macro row and ``LA[39:11]`` the
29-bit tag. The slices receive ``LA[39:2]`` only, because the slice number is
implied by the per-slice valid.

A way is 32 bits (tag, 2-bit state and one nru bit), so a set of 8 ways is
256 bits and fills one row across the two 256x128 macros of a bank. A slice
has two banks of 256 rows, which gives 512 sets per slice and 2,048 sets in
the design. The shadow tags therefore cover 16,384 lines, or 1 MiB of chiplet
cache. The field positions are given in section 1 of the interface
specification.

3 Tag slice
-----------

3.1 Bank queues and issue
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one request queue per set bank, 4 entries deep. Snoops and
fill notices share these queues in the order in which the top issued them.
When a snoop and an update for the same bank arrive in one cycle, both are
queued in that cycle, and ``upd_older`` decides which is queued first. Each
entry that leaves bank queue ``b`` returns one pulse on ``credit[b]``.

Bank 0 reads its macros on even cycles and bank 1 on odd cycles, counted by a
phase bit that starts at reset. The slice therefore starts at most one set
operation per cycle, and each bank does one read-modify-write every other
cycle. One compare unit serves both banks, each bank in its own cycle.

3.2 Set pipeline
~~~~~~~~~~~~~~~~

An operation passes four stages, counted from the read. The table below gives
the work of each stage.

=====  =======  ===============================================================
Stage  Name     Work
=====  =======  ===============================================================
R      read     row address and chip enable to both macros of the bank
D      data     macros drive the read data, write-back bypass, set registered
                at the end of the cycle
C      compare  8-way tag compare, eviction-buffer match, hit, victim and
                new set contents
W      write    new set contents written to both macros of the bank
=====  =======  ===============================================================

Every macro is single-ported, so a bank alternates between a read slot and a
write slot. The next operation on a bank is read one cycle before the write
of the previous one. The table below shows operation A and a following
operation A2 on bank 0, with operation B on bank 1 between them.

=====  =============  =============  =======  =========================
Cycle  Bank 0 macros  Bank 1 macros  D        C
=====  =============  =============  =======  =========================
0      R (A)          write slot
1      write slot     R (B)          A
2      R (A2)         write slot     B        A
3      W (A)          R              A2       B
4      R              W (B)                   A2, bypass from A
5      W (A2)         R
=====  =============  =============  =======  =========================

A2 reads its row in cycle 2, before A writes it in cycle 3. The set register
holds the bank, row and new contents of the last operation that changed a set
in C, and it also serves as the write buffer for W. When A2 in D names the
same bank and row, the set register is taken instead of the read data, so A2
enters C with the set as A left it. The merge is made in D on registered
state, which keeps it off the compare path. Only the previous operation on the
bank can be pending in this way, because the one before it wrote its set
before the current read.

The eviction-buffer match runs in C against every entry written up to the end
of the previous cycle. An entry made by A in cycle 2 is therefore seen by B in
cycle 3, and consecutive operations on one line see each other through the
buffer as well as through the bypass. The compare and the match sit in the
one cycle after the registered set, which is the critical path of the slice
(section 7.3).

3.3 Eviction buffer
~~~~~~~~~~~~~~~~~~~

The eviction buffer holds ``EB_ENTRIES`` line addresses that have left the
shadow tags while the chiplet may still hold them. An entry is made by a
victim on a full set and by an invalidating snoop that hits the tags. Only the
message that made the entry (the back-invalidate, or the forwarded
invalidating snoop) carries its index, and only the answer to that message
frees it through a completion from the tracker. A snoop that hits the buffer
is forwarded with no index, like a set hit.

The next free entry is chosen a cycle ahead, so that allocation in C takes a
ready index and the free-entry search stays off the compare path.

A victim's back-invalidate waits in the slice's back-invalidate queue until
the tracker accepts it, and a forwarded snoop waits in the forward FIFO
(section 3.5).

3.4 Reservation at issue
~~~~~~~~~~~~~~~~~~~~~~~~

An operation never stalls once it has read its set. Every resource that it
may need later is reserved when it leaves its bank queue, and this is the only
place where the slice stalls. An operation issues only while the slice holds,
beyond the reservations of the operations already in R, D and C, the
resources listed in the table below. Reservations not used are released in C.

============================  ==============================  ==============
Resource                      Reserved by                     Size
============================  ==============================  ==============
eviction-buffer entry         fill, invalidating snoop        ``EB_ENTRIES``
response FIFO slot            every snoop                     4
forward FIFO slot             every snoop                     4
back-invalidate queue slot    fill shared, fill exclusive     4
============================  ==============================  ==============

Evict and downgrade notices never make a victim and reserve nothing. Fills
never wait for a forward FIFO slot, so a stream of forwarded snoops that the
tracker cannot take does not hold up fills that make no victim.

Each resource is kept as one credit count, which starts at the resource's
size, is taken at issue, and is given back in C when the reservation is not
used, when a queue entry leaves, or when a completion frees a buffer entry.
An operation that has issued therefore always finds its slot in C.

A response slot is taken at issue, filled at the end of C, read out in the
next cycle at the earliest, and counted again one cycle later. This loop takes
four cycles, so four slots let a slice issue a snoop in every cycle. Every
output queue writes its entry at the end of C and shows it at its output in
the next cycle, so the queues add no cycle to the miss path.

The forward port has a loop one cycle longer, because the tracker's grant is
registered from ``fwd_req``. The table below follows one back-invalidate
queue slot, counted from the fill's read.

=====  ===========================================================
Cycle  Event
=====  ===========================================================
0      fill issues, slot taken
2      C, victim written into the queue at the end of the cycle
3      ``fwd_req`` high, tracker registers its grant
4      ``fwd_grant`` high, entry leaves at the end of the cycle
5      slot counted again, next fill may take it
=====  ===========================================================

One slot therefore carries at most one victim in five cycles. The tracker
grants a slice at most every other cycle, so a slice can hand over at most
one message in two cycles, and three slots are needed to keep up with that
rate. When forwarded snoops wait as well, the port alternates and the queue
is served at most once in four cycles, which needs two. The queue has four
entries, one more than that bound, so that victims can still enter while a
grant is delayed by another slice. The forward FIFO has the same loop and the
same four entries.

A victim in the queue already holds its eviction-buffer entry, so the queue
adds nothing to the buffer's reserve. A deeper queue would only let more
victims wait inside the slice while they hold buffer entries, and a fill that
finds the queue full waits in its bank queue, where it holds nothing. The
queue is shallower than the buffer, so the reservation is needed. A queue of
``EB_ENTRIES`` slots could never overflow.

The operations in R, D and C hold at most three buffer reservations, which is
the reserve that the buffer size must allow for. Issue of a fill or an
invalidating snoop never waits on the buffer while messages in the queues and
on the link hold at most ``EB_ENTRIES - 3`` entries, which is 45 for 48
entries. If a slice makes ``v`` entries per cycle and each entry is held for
a round trip of ``T`` cycles through the queue, the tracker, the link and the
completion, issue never waits while ``v * T`` is at most 45. With one fill per
cycle spread over four slices and every fill making a victim (``v = 0.25``),
this holds for round trips up to 180 cycles. In the sustained workload, fills
are balanced by evictions and victims are rare.

3.5 Outputs
~~~~~~~~~~~

Local miss responses leave through the response FIFO to the top. Forwarded
snoops leave through the forward FIFO, and back-invalidates through the
back-invalidate queue. Each queue entry holds the whole message, so a
back-invalidate entry keeps the victim's line address with its buffer index,
and no output is selected from the eviction buffer. Event pulses
(``evt_forward``, ``evt_local``, ``evt_back_inv``) go to the counters of the
top.

The two queues share the slice's forward port. ``fwd_req`` is high while
either queue holds a message, and the port shows the head of one queue until
the tracker grants it. When both queues hold a message, the port serves the
queue that was not served at the slice's last grant, so a waiting message is
passed over at most once, and neither a stream of victims nor a stream of
forwarded snoops can hold the other back. The preference is a register that
changes only on a grant and resets to the forward FIFO. The port's select is
made from it and the two queues' registered valid bits, and the ``fwd_*``
fields come from the queue heads through one 2:1 select, so no logic of the
grant cycle reaches the outputs. The fields of the two sources are given in
the table below.

================  ==========================  ==============================
Field             Forwarded snoop             Back-invalidate
================  ==========================  ==============================
``fwd_kind``      0                           1
``fwd_addr``      snoop's line address        victim's line address
``fwd_inv``       snoop's invalidate bit      1
``fwd_txn``       snoop's transaction         0
``fwd_src``       snoop's source              0
``fwd_eb_valid``  1 when the snoop made an    1
                  entry
``fwd_eb_index``  that entry's index          victim's entry index
================  ==========================  ==============================

Messages of one kind from one bank reach the link in the order of their
lookups. A back-invalidate and a forwarded snoop, even to the same line, may
reach the link in either order, and so may messages from different banks or
slices. Either order is safe because only the message that made a buffer
entry carries its index, and only that message's answer frees the entry. A
snoop that hits a victim in the buffer is forwarded with no index, so its
answer frees nothing, and the victim's line stays in the buffer, with later
snoops to it forwarded, until the back-invalidate's acknowledgement. The
chiplet answers each message from the state the line has when the message
arrives, so the answer is correct in both orders. The protocol model lets the
tracker send its entries in any order and checks that both orders occur.

3.6 Reset walk
~~~~~~~~~~~~~~

After reset each slice walks its 256 rows, writing invalid ways into all four
macros, and holds ``ready`` low until the walk ends. The walk takes 256
cycles, because both banks write a row in every cycle of the walk.

4 Tracker
---------

The tracker accepts at most one new message per cycle from the four slices.
It grants one slice at a time by round-robin, never the same slice in two
consecutive cycles, and grants only while an entry is free and the transmit
queue can take the message. A free entry is found by a find-first search over
the 256-bit free map, in two pipelined stages (16 groups of 16, then the
lowest usable group) that keep two candidate entries ready. The entry is
written with the message kind, the slice,
the eviction-buffer index and the home agent's transaction and source
identifiers (64 bits), and the message is sent when a link credit is
available. Entries 0 to 127 are in one 128x64 1R1W macro and entries 128 to
255 in the other.

A message received from the link is checked in two stages. The lookup stage
registers the entry's busy bit and stored kind, and the decision stage
accepts the message when the entry was busy and the kind matches the message
type. An accepted message frees its entry, reads it from the macro, sends a
snoop answer to the response merge of the top, and sends a completion to the
slice that owns the eviction-buffer entry, if the entry names one.

The busy bit is looked up one cycle before the entry is freed, so a duplicate
answer in the next cycle would still find it busy. The decision stage
therefore counts an entry as answered from the cycle in which it accepts it,
by comparing each message with the entry accepted in the cycle before. A
message that fails the check is dropped with its receive credit returned, and
sets the sticky error, its entry number and the error counter.

At most ``4 * EB_ENTRIES`` outstanding messages own a buffer entry (192 for
48 entries), which leaves at least 64 of the 256 entries for forwarded snoops
that own none.

5 Top
-----

5.1 Queues and order
~~~~~~~~~~~~~~~~~~~~

The snoop queue and the fill queue hold 4 requests each and accept in every
cycle in which they have space. Requests are issued to the slices in
acceptance order per set bank. A fill notice accepted in the same cycle as a
snoop is ordered first. Entries leave each queue out of order, so a request
may pass any older request of either queue that goes to another bank, and a
request whose bank queue has no credit does not hold up the rest of its
queue. Each entry keeps age bits against the other entries of both queues in
place of pointers.

The top keeps one credit count for each bank queue of each slice (8 counts,
each starting at 4). A snoop and an update may be sent to the same bank in one
cycle when two credits are available, and ``upd_older`` tells the slice which
of the two is older. Refusing to send both would stall one of the two
streams whenever the heads of both queues name the same slice and bank, which
happens in one cycle out of 8 for uniform addresses and would cap each stream
at 93.75%.

Four credits cover a credit loop of up to 8 cycles at the bank's rate of one
operation every other cycle.

5.2 Crossbar
~~~~~~~~~~~~

One broadcast snoop bus and one broadcast update bus run from the top's
registers in the west strip to all four slices, each with one valid per
slice. The update bus also carries ``upd_older``. One broadcast completion bus
runs from the tracker to the slices, with its valid decoded per slice from
``cmp_slice``.

5.3 Merged forward bus
~~~~~~~~~~~~~~~~~~~~~~

The tracker takes one message per cycle, so the four forward buses are merged
in the spine into one bus. Each slice raises ``fwd_req``, and the tracker
answers with a registered one-hot ``fwd_grant``. The top ANDs each slice's
``fwd_*`` fields with its grant and ORs the four results, so the merge is
combinational in the spine and the message is valid at the tracker in the
cycle of the grant. The OR is built progressively along the spine, which
keeps one 83-bit bus on each cut.

5.4 Response merge
~~~~~~~~~~~~~~~~~~

Responses are merged in two stages. The east stage merges the miss responses
of ``u_slice1`` and ``u_slice3`` with the tracker's answers by round-robin at
the east end of the spine. The west stage merges that stream with the
responses of ``u_slice0`` and ``u_slice2`` in the west strip and loads the
``fab_snp_rsp`` output register. The east stream carries two slices and the
tracker, so it gets two of every four turns when all three streams wait.

Each of the three west-stage streams has a two-entry buffer that passes
straight through when empty, so a response still reaches the output register
in the cycle after it is offered. The output register has a skid entry.
``fab_snp_rsp_ready`` therefore stops at the output register, and every
partition handshake depends on registered buffer space only.

5.5 AHB-Lite block
~~~~~~~~~~~~~~~~~~

The AHB-Lite block in the southeast corner holds CTRL (with FORWARD_ALL, which
makes every snoop a hit for debug), STATUS and the event counters. Its map is
given in section 7 of the interface specification.

6 Memories
----------

All macros are the kit's fake SRAM models. They have one Liberty view at
typical conditions only, so every timing figure that involves them is an
estimate. The table below lists them.

===================  =====  ============  ================  =======  ==========
Macro                Count  Organization  Size (um)         Power    Where
===================  =====  ============  ================  =======  ==========
fakeram_256x128      16     256 x 128     16.72 x 84        3 mW     4 per slice
fakeregfile_128x64   2      128 x 64      8.36 x 33.6       2 mW     tracker
===================  =====  ============  ================  =======  ==========

Every signal pin of these macros is on the M4 layer of their west edge, and
the clock pin is at the north end of that edge. The macros' read data appear
218 ps after the clock, and their inputs have 50 ps setup and 50 ps hold
(kit figures at typical conditions). The power figures are the
specification's values for the IR-drop analysis.

7 Clocking
----------

7.1 Clock and corners
~~~~~~~~~~~~~~~~~~~~~

One clock, ``clk``, serves the fabric, link and AHB ports. There are no
asynchronous clocks. The table below gives the constraints.

===================  ================================================================
Item                 Value
===================  ================================================================
clock                ``clk``, 1041.6 ps in mode ``func``, 10 ns in mode ``shift``
uncertainty func     setup 31.3 ps (3% of the period), hold 8 ps
uncertainty shift    setup 300 ps, hold 8 ps
setup corner         SS, 0.63 V, 100 C
hold corners         SS and FF
power corner         TT
derate               5% OCV on cells and nets, 10% on the SRAM macros
===================  ================================================================

The SRAM macros have only typical views, so they carry the larger derate at
every corner.

7.2 SRAM clock pins
~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked about 60 ps ahead of the slice's flops. With a
balanced clock, every macro input would need its data held 58 ps past the edge
(50 ps hold and 8 ps uncertainty), which an ASAP7 flop at the FF corner does
not give without a hold buffer on each of about 270 inputs per macro. With
the macro clock 60 ps early, the hold requirement ends before the launching
flop's own edge and is met by any clock-to-output delay. The early clock also
adds 60 ps to the read path from the macro to the D register. It takes 60 ps
from the paths into the macros, which start at registers (row address, write
data and enables) and have little logic.

7.3 Slice timing budget
~~~~~~~~~~~~~~~~~~~~~~~

The compare stage is the longest path. The table below compares it with the
period (estimate, from the kit's SS Liberty before placement).

======================================================  =================
Item                                                    ps
======================================================  =================
period                                                  1041.6
setup uncertainty                                       31.3
bypass, 8-way compare and 48-entry match in RVT         about 1,250
the same in LVT                                         about 890
wire to a buffer far from the compare logic             about 70 each way
======================================================  =================

The estimate includes the bypass, which the RTL has moved into D, so the
compare stage has that much more room. The path still fits only on an LVT
base and only when the eviction buffer is placed next to the compare logic
at mid-height between the two banks (section 11.4). SLVT is kept for the last
paths, within the cap of 35% of the cells per level.

The read path has more room. The macro's 218 ps output delay becomes 240 ps
with the 10% derate, and with the 60 ps early macro clock about 800 ps remain
for the wire to the D register (estimate).

7.4 Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition output leaves a register at the pin edge, at most through a
FIFO head multiplexer. The slice's forward port adds the 2:1 select between
the heads of the forward FIFO and the back-invalidate queue, steered by a
register, and ``fwd_req`` is the OR of the two valid registers. Every
partition input is driven by a register of the top or by another
partition's output register. The table below gives the
budgets of the partition constraints, counted outside the partition
(estimate, from synthesis and the platform's wire RC).

======================================================  ============
Item                                                    Share
======================================================  ============
output register and FIFO head to the pin (kept inside)  30%
outside budget of a partition output                    70%
input pin to its register (kept inside)                 50%
outside budget of a partition input                     50%
hold of a partition output past the mean clock edge     40 ps
======================================================  ============

The hold budget of the outputs toward the spine comes from the clock report
of the routed top, in which the top's capture registers were clocked up to
36.3 ps after the partitions' port registers at FF. With a hold budget of 0,
flat timing missed hold by 5.6 ps on the slice response outputs, which the
top's repair had read as met from the views.

The farthest source is 221 um along the spine, from the west strip to the
east edge of ``u_slice1``. At about 0.65 ps/um of repeated wire this takes
about 145 ps, and with 50 ps for the AND-OR merge it arrives within 507 ps,
under the 521 ps input budget. The two inside shares add to 80%, which
leaves 20% of the period and the setup uncertainty for the top's wires
between two partitions.

8 Reset
-------

8.1 Reset path
~~~~~~~~~~~~~~

``rst_n`` is asynchronous at the pin. It is synchronized in the top by a
two-flop synchronizer behind the ``cxp_reset_sync`` wrapper and then sent to
each partition through two pipeline registers as a synchronous reset (``rst``,
active high). In test mode the pin drives the reset directly, so that the
tester controls it. No flop has an asynchronous reset, since no ASAP7 scan
flop has one. The clock-gate wrapper ORs the partition's reset into the
enable, so registers behind a closed gate are reset as well.

8.2 Minimum length
~~~~~~~~~~~~~~~~~~

The minimum length of the reset at ``rst_n`` is 4 cycles of ``clk``. A low
pulse of four periods contains at least three rising edges that sample it
with full setup and hold margin, so the synchronizer asserts its output for at
least three consecutive cycles even when the samples at both ends resolve the
wrong way. The pipeline registers delay the reset by two cycles and do not
shorten it. Every register needs one cycle of reset, including a
register behind a clock gate, because the gate latches the ORed enable in the
low phase before the edge that applies the reset. No part of the design needs
more than one cycle of reset. The walk of the shadow tags (section 3.6) and
the tracker's initialization start when the reset falls, and they are not
part of the reset length.

8.3 Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~

A reset discards every queued request, every snoop accepted and not yet
answered, the shadow tags, the eviction buffers, the tracker's entries and
every credit count. The fabric ready outputs fall one cycle before the reset
reaches the top's queues, so no request is taken at the edge that clears them,
and stay low until the walk has ended and the link is active. ``lnk_proxy_up``
falls while the reset is applied, which tells the link layer and the chiplet
to drop their credits, their queued messages and the chiplet's cached lines.
It rises again only after ``lnk_link_up`` has been sampled low at least once
from the last rising edge of ``clk`` at which ``rst_n`` is sampled low on
(interface specification, section 4.3), because a chiplet that did not see the
reset would otherwise keep lines that the cleared tags no longer record. What
the fabric, the link layer and the chiplet see and must do is given in
sections 4.3, 6 and 8 of the interface specification.

9 Modes and test
----------------

The design has two modes. In ``func`` the clock runs at 960 MHz and
``scan_en`` and ``test_mode`` are 0, and sign-off's functional SDCs hold them
at 0 by case analysis (the flow leaves them free, so that it repairs the shift
paths too). In ``shift`` the clock runs at 100 MHz and no case analysis is
set: the top's shift SDC times ``scan_en``, ``test_mode`` and ``rst_n`` as
tester inputs with the test budget of 20% of the period, and the partitions'
shift SDCs time their ``scan_en`` with their input budget.

Full scan is used. Every flop is a scan flop, and each level has its own
chains of at most about 1,000 flops, brought to its own ``scan_in`` and
``scan_out`` ports. The table below gives the chains.

==============  ======  ===================  =======================
Level           Chains  Top ports            Flops at 1,000 a chain
==============  ======  ===================  =======================
cxp_slice (s)   8       ``scan_*[8s+7:8s]``  up to 8,000
cxp_tracker     4       ``scan_*[35:32]``    up to 4,000
cxp_top         4       ``scan_*[39:36]``    up to 4,000
==============  ======  ===================  =======================

Clock gates are ICG cells behind a wrapper. Their test enable is tied to
``scan_en``, and the reset is ORed into their functional enable.

10 Latency and throughput
-------------------------

10.1 Miss latency
~~~~~~~~~~~~~~~~~

Latency is counted from the clock edge at which the snoop request is
transferred to the edge at which its response is transferred, with
``fab_snp_rsp_ready`` high and nothing contending. The table below gives the
path of a miss, one cycle per row.

=====  ================  ==========================================================
Cycle  Where             Register loaded at the end of the cycle
=====  ================  ==========================================================
1      top               snoop queue to the broadcast bus register
2      spine to slice    slice bank queue
3      slice             R (one cycle later when the bank's slot is odd)
4      slice             D, read data
5      slice             C, miss response into the response FIFO
6      spine to top      both merge stages, ``fab_snp_rsp`` output register
7      top               response transferred at the end of the cycle
=====  ================  ==========================================================

A miss takes 7 cycles, or 8 when it waits for the bank's slot, against the
required 10. The margin of two cycles allows at most two pipeline registers to
be added on the round trip between the west edge and the slices, so the
crossbar wires must cross the die in one cycle.

10.2 Throughput
~~~~~~~~~~~~~~~

The design must sustain one snoop and one fill notice per cycle over the four
slices, which is two set operations per cycle. The table below compares each
resource with that load for uniformly spread addresses.

==============================  ==================  ===============  ===========
Resource                        Capacity per cycle  Load per cycle   Load share
==============================  ==================  ===============  ===========
set bank (8)                    0.5 operations      0.25             50%
slice issue (4)                 1 operation         0.5              50%
tracker, new messages           1 message           about 0.1        about 10%
link transmit                   1 message           about 0.1        about 10%
fabric response port            1 response          1                100%
==============================  ==================  ===============  ===========

The banks and slices run at half load, so the bank queues absorb short bursts
on one bank. The tracker and link load is the share of snoops that hit (about
one in ten in the workload) plus the back-invalidates. The response port runs
at full load, so the west merge stage must take one response in every cycle
in which one is waiting, and any cycle with ``fab_snp_rsp_ready`` low is lost.

11 Floorplan
------------

11.1 Die and regions
~~~~~~~~~~~~~~~~~~~~

The die is a rectangle of 251.262 x 359.64 um, with a 40 x 40 um keep-out in
the northeast corner for the link PHY's PLL. Data flows from the fabric ports
on the west edge, through the slices, to the tracker and the link ports on the
east edge. The regions from west to east are listed in the table below.

===============  =================  =============================================
Region           Size (um)          Contents
===============  =================  =============================================
west strip       16 wide            fabric port registers, queues, order,
                                    crossbar drivers, west merge stage, reset
                                    synchronizer
slice column 1   93.906 x 172.8, 2  ``u_slice0`` north, ``u_slice2`` south
channel          5.98 wide          power and clock, few signals
slice column 2   93.906 x 172.8, 2  ``u_slice1`` north, ``u_slice3`` south
channel          10.8 wide          clock trunk, slice to tracker wires
east column      40 wide            ``u_tracker`` (23.328 x 170.1) below the
                                    keep-out, link port buffers east of it,
                                    AHB block in the southeast corner
===============  =================  =============================================

The east column has the width of the keep-out, so the tracker's west edge
lines up with the keep-out's west edge. The two slice rows are separated by
the spine, a horizontal channel 11.88 um wide, and take
2 x 172.8 + 11.88 = 357.48 um of the height, with 1.08 um margins north and
south. The spine runs from 173.88 to 185.76 um. The tracker stands 1.08 um
below the keep-out, from 148.46 to 318.56 um, so it spans the spine. Every
channel between partitions is at most 12 um wide.

The first estimate of the die was about 272 x 360 um, with slices of
99.4 x 172.8 um and a tracker of 40.5 x 170 um. The first synthesis gave less
cell area than planned (section 11.3), and the partitions were shrunk to
their utilization targets.

11.2 Partitions and pins
~~~~~~~~~~~~~~~~~~~~~~~~

Every partition has its signal pins on the edge that faces the spine. The
slice master has its pins on its south edge, in groups from west to east:
the broadcast buses from the west strip, control and the clock, the response
stream, and last the forward bus and completions that run east to the
tracker. The north slices are placed R0 and the south slices MX, so one master
serves all four and the pin order is kept.

The tracker's west edge meets the spine's east end near the tracker's south
end, and its spine pins take a band there. Its link pins are the exception to
the rule above, because the tracker blocks M2 to M6 and the top's M7 runs only
vertically. They are placed on its east edge, facing the ``lnk_*`` ports of
the die. The keep-out leaves the east edge up to 319.64 um for the 262 link
ports.

The top's horizontal wires run in the spine on M2, M4 and M6, and its
vertical wires run over the partitions on M7. The fabric ports are kept within
110 um of the spine, because the fabric queues and the west merge stage sit
at the spine's west end. The clock pin is on the north edge above the tracker
channel. The AHB, reset and scan ports are on the south edge, in its spans
that no partition covers, since each port's buffer stands beside its port:
the scan ports of the first slice column and of the top's chains 36 to 38 in
the west strip, those of the second column with the reset and test inputs in
the tracker channel, and the AHB ports with the tracker's chains and the
top's chain 39 east of it. The scan wires run north in the strip and the
tracker channel to the slices' scan pins at the spine. Under the slice
columns no repeater can stand, and a south-edge port there drove 176 um of
wire (902 ps of slew). The keep-out has a placement blockage and an
obstruction on every routing layer.

11.3 Core areas
~~~~~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core area of a
partition, measured on the routed database. The target is 54% in the slice
and 52% in the tracker. Each core lies inside a 1.08 um margin. The table
below derives each core from the cell area of the first synthesis (14,191
cells in the slice and 7,345 in the tracker), with scan flops and an
allowance of 21% for repair, clock tree and taps (estimate).

==============================  ==================  ==================
Item                            cxp_slice           cxp_tracker
==============================  ==================  ==================
macros                          4 x 1404.5 um2      2 x 280.9 um2
macro area                      5,618 um2           562 um2
cell area after synthesis       1,765 um2           964 um2
with scan flops                 about 1,990 um2     about 1,075 um2
with 21% growth (estimate)      about 2,410 um2     about 1,300 um2
utilization target              54%                 52%
core                            91.746 x 170.64     21.168 x 167.94
core area                       15,656 um2          3,555 um2
cell area allowed at target     2,403 um2           1,287 um2
outline                         93.906 x 172.8      23.328 x 170.1
==============================  ==================  ==================

The macro areas are the LEF footprints. The macros take 36% of the slice's
core, so the slice's utilization moves by about 0.6 points for every 100 um2
of cells. The slice was widened to 93.906 um when the eviction buffer went to
48 entries, and the tracker went back to the 23.328 um outline after a routed
run on a 20.25 um core came out at 54.2%. The routed partitions of the
sign-off runs give the figures in the table below.

==============================  ==================  ==================
Item                            cxp_slice           cxp_tracker
==============================  ==================  ==================
placed instances, routed        20,791              9,364
standard cell area              3,059 um2           1,254 um2
utilization, routed             55.8%               52.1%
==============================  ==================  ==================

These are the figures of the whole sign-off run of commit ebf68ec. The
partitions come out smaller than the estimate of 24,000 and 20,000 cells,
with the eviction buffer already at its largest allowed size; section 1
gives the corrected plan of 103,000 instances and why it differs from the
estimate. The top's own cells are placed in the west strip, the spine
and the southeast corner.

11.4 Macros in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Inside a slice the four macros stand on the west and east edges of the core,
two on each side, with their pins facing the logic between them. In the
master, bank 0 uses the two north macros and bank 1 the two south macros.
Ways 0 to 3 (the lower half of the set) are in the west macro of a bank and
ways 4 to 7 in the east macro. The orientations are given in the table below.
The south pair is also flipped north to south, so that the read data pins of
both banks lie near mid-height.

======  ======  ===========  ====================================
Bank    Ways    Orientation  Position in the core
======  ======  ===========  ====================================
0       0 to 3  MY           west edge, north
0       4 to 7  R0           east edge, north
1       0 to 3  R180         west edge, south
1       4 to 7  MX           east edge, south
======  ======  ===========  ====================================

Two macros take 168 um of the 170.64 um core height, and the logic between
the macro columns is about 53.6 um wide. The D register, the compare unit
and the eviction buffer lie at mid-height between the two banks, where the
read data pins of both banks are. The bank
queues and the output FIFOs lie at the pin edge. A strip of 4 um beside each
macro pin edge is kept free in global placement and left to the repair
steps.

In the tracker the two macros stand on the west edge, mirrored so that their
pins face the logic to the east, just north of the band of spine pins.
Entries 0 to 127 are in the lower macro.

11.5 Spine wires
~~~~~~~~~~~~~~~~

The spine's tracks limit the top's buses. The table below derives the usable
horizontal tracks of the 11.88 um spine.

=====  ==========  ======  =======  =======
Layer  Pitch (um)  Tracks  Blocked  Usable
=====  ==========  ======  =======  =======
M2     0.036       330     45       214
M4     0.048       247     0        185
M6     0.064       185     36       112
total              762     81       511
=====  ==========  ======  =======  =======

On M2 the 45 rails of the spine's 44 repeater rows (0.27 um) block one track
each. On M6 the top's three pairs of 0.288 um supply straps (5.4 um pitch)
that cross the spine block about 12 tracks a pair. The usable count takes the
global routing adjustment of 25% on every layer. About 510 tracks are
therefore available, somewhat fewer than the first estimate of 540, which
did not count the top's M6 straps.

The wires are counted at three cuts across the spine: the west cut at the
east edge of the west strip, the middle cut in the 6 um channel and the east
cut at the east edge of slice column 2. The counts follow from the partition
port widths with the buses merged as in section 5. The table below gives them.

====================================  ====  ======  ====  =====================================
Bus                                   West  Middle  East  Wires
====================================  ====  ======  ====  =====================================
snoop broadcast                       79    77      0     38 addr, inv, 24 txn, 12 src, a valid
                                                          for each slice beyond the cut
update broadcast                      45    43      0     38 addr, 2 kind, upd_older, valids
merged forward bus                    0     83      83    kind, 38 addr, inv, 24 txn, 12 src,
                                                          eb_valid, 6 eb_index
response streams                      117   41      40    east stream of 39 with its valid and
                                                          ready, 2 x 38 for u_slice0 and
                                                          u_slice2 (west), tracker answers
                                                          (east)
completions, credits, requests,       8     16      18    completion valid per slice and
grants                                                    6 index, 2 credits, fwd_req and
                                                          fwd_grant per slice
control and status                    16    19      21    ready, init_done, link_active,
                                                          fwd_all, event pulses, resets,
                                                          scan_en
total                                 265   279     162
share of 511 tracks                   52%   55%     32%
====================================  ====  ======  ====  =====================================

The middle cut is the worst, at 279 wires against 511 tracks. Without the
merge of the forward buses and of the east responses, the middle cut would
carry about 580 wires, which does not fit.

12 Power grid
-------------

Each partition has M1 rails (repeated on M2, as in the kit's own grid), M5
vertical straps that cross the macros' M4 supply bars, and M6 horizontal
straps, which are its supply pins. The top has M7 vertical straps over the
whole die, joined to the partitions' M6 pins by vias only, and the same M1,
M2, M5 and M6 grid in the west strip, the spine and the southeast corner. The
table below gives the straps.

=====  ==========  ==========  =========  ========  =================
Layer  Direction   Width (um)  Pitch      Level     Use
=====  ==========  ==========  =========  ========  =================
M1     horizontal  0.018       0.54 um    all       rails
M2     horizontal  0.018       0.54 um    all       rails
M5     vertical    0.12        5.4 um     all       straps
M6     horizontal  0.288       5.4 um     all       partition pins
M7     vertical    0.544       5.4 um     top       top supply pins
=====  ==========  ==========  =========  ========  =================

Each pitch holds one VDD and one VSS strap. The M6 to M7 vias are given a cut
pitch of 0.34 um, because the default array puts its cuts closer than the DRC
deck allows.

Where the top's grid is cut by the partitions and the keep-out, pdngen adds
24 nm M5 straps in the narrow channel north of slice column 2 and ends each
at the far edge of the M6 strap that it meets. The V5 cut there is as wide
as the strap and as tall as the M6 strap, so the kit's rule V5.M5.EN.1
(11 nm on two opposite sides) needs M5 beyond the cut along the strap. A
step after pdngen (``flow/common/cxp_pdn_via_ends.tcl``) measures every cut
of the supply nets against the metal of its net and carries the holding
strap on until it covers the cut by the enclosure of the kit's rule (5 nm
on M2 and M3, 11 nm on M4 to M7); it stops the flow on a cut that no strap
holds. It runs at the top, whose floorplan has two such cuts; the
partitions' grids have none.

The static IR-drop limit is 3% of the supply on each rail. The drops of the
top and of a partition add, so the limit is split evenly as in the table
below.

==============  ==========  ==============================================
Level           IR budget   Load
==============  ==========  ==============================================
cxp_slice       1.5%        4 x 3 mW of macros and the cells
cxp_tracker     1.5%        2 x 2 mW of macros and the cells
cxp_top         1.5%        its own cells and every partition's current
==============  ==========  ==============================================

The macros count 52 mW in all. The cells' power is taken from the activity of
the sustained workload at the TT corner.

13 Clock tree
-------------

The clock pin is on the north edge next to the keep-out, above the 10.8 um
channel. The top's trunk runs south in that channel to the spine and then
along the spine as a balanced trunk, with taps at each partition's clock pin
and at the top's own regions. Each partition's tree is built to a common
insertion delay, so that registers at the partition ports see little skew
across levels. The SRAM clock pins are tapped about 60 ps earlier than the
slice's flops (section 7.2).

Each partition's tree is built in four steps. The table below lists them
with the settings that they use.

====================  ==========================================================
Step                  Setting
====================  ==========================================================
macro pins off        the macro clock pins are disconnected before the tree is
                      built, so that the tree builder does not balance them
                      with the flops
tree                  BUFx4, BUFx8 and BUFx12 in LVT, clock gates clustered
                      within 20 um, wire estimate of M5
gated branches        BUFx2 delay buffers ahead of every clock gate whose
                      flops average more than 8 ps earlier than the latest
                      branch
common insertion      BUFx4 buffers at the root until the mean flop arrival at
                      SS reaches the target of 355 ps, the largest natural
                      insertion delay of the two partitions
macro taps            one BUFx12 beside each macro clock pin, fed from the
                      tree net that brings the pin closest to 60 ps ahead
                      of the mean flop arrival
====================  ==========================================================

Each root buffer adds about 22 ps, so a partition ends up to 20 ps above the
target. The top's trunk is balanced to each partition's own latency, as its
view gives it, so the difference does not reach the partition ports.

13.1 Top clock structure
~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock runs from the pin through a trunk of BUFx12f buffers, 60 um
apart, south in the tracker channel to a hub at the spine and then west
along the spine to a node at each slice column and a west end node. Every
partition has a tap beside its clock pin, fed from the hub (tracker) or from
its column's node (slices). The top's own registers are grouped by area and
by role, and each group has its own tap. The tree builder works on the tap
nets and the clock-gate outputs below them only. The table below lists the
taps.

==================  ==================  ==========================================
Tap                 Fed from            Registers
==================  ==================  ==========================================
partition           hub or column node  one partition's clock pin
core, by area       hub, west node,     the top's registers that are not port
                    west end            registers, in the east area, the spine
                                        (east and west), the channel (north and
                                        south) and the west strip (north and
                                        south)
port, by area       as the area's core  port registers of the area
                    tap
==================  ==================  ==========================================

A register is a port register when a fabric, link or AHB input reaches its
D pin through buffers and at most two logic cells, or when such a register
reaches its D pin through at most two logic cells. A register that drives an
output port stays on a core tap, since the output's minimum delay wants it no
earlier than the mean. A clock gate joins the port taps when most of its
registers are port registers. An area's port registers get a tap of their
own only when they are at least 20, because the tree builder put the east
area's ten AHB input registers, spread over 150 um, on one leaf with 96 ps
of clock slew. In the frozen design the port taps hold the snoop and fill
slots of the request unit and the snoop and update buses behind them, in
the west strip and on the spine.

The balance estimates the clock wires with a model fitted to sign-off's
extraction of the routed top of release 1.0.2 (``cxp_top_clock_model.tcl``),
while the tree builder sizes its buffers for the platform's M5 wire, with
which its leaves stay within about 57 um. The table below gives the model.

==============================================  ===========  ==========
Clock wire                                      fF/um        ohm/um
==============================================  ===========  ==========
across (M4 on the spine)                        0.22         20.3
down, in the trunk channel and east column      0.085        19.3
down, west of the trunk channel                 0.19         19.3
==============================================  ===========  ==========

The trunk channel carries almost no other wire, so its clock wires extract
at half the platform's M5 value, while the spine and the west strip add
coupling to the signal wires beside them. With the platform's M5 value alone
the clock step read the east tap 58 ps and the partition taps 21 to 34 ps
later at SS than they came out routed. With the model every tap was within
2.8 ps on that database.

The taps are balanced at SS on this estimate, in this order:

1. Delay buffers (BUFx4) ahead of the nearer partition taps bring each
   partition's registers, at its view's latency, to the latest partition,
   one buffer a pass until each tap is less than half a buffer short. The
   partitions then lie within about 5 ps of each other, so that the top's
   mean, which the port taps move, stays within the window of every
   partition's port registers.
2. Each leaf net of a top tap whose registers average more than 8 ps ahead
   of the tap's latest leaf gets delay buffers ahead of its driver.
3. Delay buffers behind each core tap bring its registers' mean to 7 ps
   before the partitions' mean register arrival (the view latency lies about
   7 ps after the mean of a slice's port registers). Port taps aim
   ``CXP_PORT_ADVANCE_PS`` = 50 ps earlier. Each tap stops within 12 ps
   under its target. The west strip's port tap cannot come earlier than
   one delay buffer after its own tree, which sets it about 55 ps ahead of
   the core taps.

The port registers are clocked early because of how an input's hold is
checked. The minimum input delay of 0 counts from a register near the mean
(the SDC's reference pin), whose clock path takes the early derate, while
the capturing register's clock path takes the late one, with no common path
credit between the two. With clock paths of about 350 ps at FF, this costs
about 35 ps. An input then meets hold without a delay cell when

    d_in >= dt + 35 ps + 8 ps + t_hold + M

where d_in is the input path (about 15 ps through the port buffer at FF),
dt the capture register's mean arrival against the reference's, t_hold the
flop's hold time (4.5 ps for SDFHx1 at FF) and M the flow's hold margin for
input paths (7 ps). This needs dt of about -40 ps at FF, about -65 ps at SS.
The clock report's window of 5% of the period (52.1 ps at 960 MHz) does
not allow that for every port register, and with half of the top's
registers on port taps the mean lies between the two groups. The port
registers therefore sit 20 to 30 ps ahead of the mean at SS, the core
registers up to 25 ps after it and the partitions' registers about 22 ps
after it (clock step of commit 8b1086b), and each remaining input needs two
or three delay cells.

With two groups of registers, the register that the SDC picks as the
reference may lie on either side of the mean, 10 to 20 ps from it, and
sign-off picks its own at each corner. Hold on the inputs then moves by up
to 30 ps at FF between two such picks. The closing stage times the routed
top with the project's SDC as sign-off reads it and mends what is left, so
the pick of sign-off is always the one that is met.

The paths that the port registers launch lose what the inputs gain. The
registers that they reach through two logic cells share their taps, so that
only deeper paths cross from a port tap to a core tap.

Scan chains of the top are ordered leaf by leaf, in descending order of
the leaves' mean arrival and of the flops' arrival within a leaf, so that
every hop launches on the later clock. The chain's first flop is therefore
on a late leaf, and its SI path from the scan input needs delay, which the
repair of the shift mode places. Shift mode hold is repaired in a session of
its own after the clock step, from the shift SDC
(``cxp_top_shift_hold.tcl``), since a port delay with a reference pin can be
neither replaced nor unset in one session. No delay cell is placed by
instance or chain name.

Paths from a partition into the top are timed flat at FF in the clock step,
with the partitions' routed netlists and parasitics in place of their
views, whose clock-to-output is the latest one, and the top's placement
estimate under the clock model. Each top endpoint of such a path under
10 ps gets delay cells before routing. The closing stage keeps its flat
timing as the check that fails on a miss. A flat session takes its mean
clock arrival over every register of the die, most of them inside the
partitions, so it reads the top's port paths from another reference than
the top's own sessions and sign-off do. The flat pass of the clock step
therefore mends only the paths that start in a partition.

The closing stage of each top (960 MHz, and the last step of the 1.0 GHz
rounds) times the routed top on sign-off's extraction in its own sessions
and flat, with the partitions' routed netlists, at FF and at SS. A flat
setup miss at SS names where its path starts in the top's terms (a port, a
register of the top, or the partition output that the path leaves), and
the stage swaps the cells of that path to SLVT, from the endpoint back,
until the path's slack in the top's own timing has risen by the flat
deficit plus the 8 ps swap margin; where the path's cells are all SLVT and
the endpoint is a clock gate's enable, the 960 MHz stage takes the clock
gate to SLVT last (ICGx1 setup at SS about 47 against 69 ps). The 1.0 GHz
stage may not: that revision keeps the 960 MHz clock tree, which
sign-off's frozen check holds it to (design review CL-13). Its flat misses
are mended on their data paths before the stage: every database of the
revision is timed flat as well, and its second round sizes each
combinational cell of a flat miss's path of the first round, from the
endpoint back, to the smallest size of its own Vt that brings the path in
the top's own timing to its slack before sizing plus the flat deficit plus
8 ps, then legalizes and routes the sized cells. Flat hold at FF ends at
+3.0 ps or more at every pin that the top can delay, its own endpoints and
the partitions' input pins (``ECO_FLAT_HOLD_TARGET``); a port's hold is
left to its budget, and an endpoint inside a partition whose path does not
come from the top is the partition's own.

The flow's hold margins at FF come from comparing its timer with sign-off's
on the routed top of release 1.0.2, endpoint by endpoint, with the clock
model for the clock step. Each margin is the worst optimistic difference
near the margin, plus 2.8 ps, the largest change between the closing
stage's timing and sign-off's of an endpoint that the closing stage did not
touch. The worst differences at the clock step are in the east area
(``u_ahb`` scan hops, 12.2 and 9.0 ps), and the next ones are under 7.3 ps.
The table below gives the margins.

===================================  ==========  ==========  =================================
Step and path class                  Difference  Margin      Setting
===================================  ==========  ==========  =================================
clock step, register paths           12.2 ps     15 ps       ``HOLD_SLACK_MARGIN``
clock step, data inputs              3.7 ps      7 ps        ``CXP_PORT_HOLD_MARGIN_PS``
clock step, out of the partitions    6.4 ps      10 ps       ``CXP_FLAT_HOLD_MARGIN_PS``
global route, register paths         11.7 ps     15 ps       ``CXP_GRT_HOLD_MARGIN_PS``
global route, data inputs            7.5 ps      11 ps       ``CXP_GRT_PORT_HOLD_MARGIN_PS``
global route, setup at SS            23.6 ps     27 ps       ``CXP_GRT_SETUP_MARGIN_PS``
===================================  ==========  ==========  =================================

Each step repairs the register paths first with the data inputs' hold left
out, then the data inputs alone with their own margin.

Global route times the clock as the clock step does. Its own estimate, from
the global routes of the clock nets, put the registers' clock 14 to 49 ps
later at FF than the routed top, most of it on the east tap, and its hold
repair then buffered the AHB address inputs into the read-data registers,
which lost their setup after routing (design review CL-10). The stage
therefore times the tree's inner nets (trunk, taps, delay chains and the
tree's upper levels) on the fitted model and every other net, the leaf nets
included, on its global route (``cxp_top_groute_pre.tcl``). The registers'
clock then lies -16 to +4 ps from the routed top at FF. Compared with
sign-off on release 1.1's structure, the worst differences near the hold
margin at global route are 15.3 ps on register paths and 7.7 ps on the data
inputs, so the rule above asks for 18 ps on register paths where the table
keeps 15 ps. The margin is not raised, since about 1,500 endpoints, most of
them scan hops, lie between 15 and 23 ps at global route; the closing stage
mends the endpoints that the margin leaves, on sign-off's extraction.

Repair places repeaters along a net's route, over the partitions too.
Before every legalization of the top's placement, clock and global-route
steps, each cell over a partition and its halo is set just outside it, on
the nearest side that has rows (``cxp_top_legalize.tcl``), so that
legalization moves no cell more than a few rows.

The top's hold and delay cells are counted by ``make check-targets``: the
instances of the top that the flow's hold repair (``hold<N>``), its flat
pass (``hold_flat_<N>``), a hold pad (``cxp_hold_pad*``) or a hold pass of
the closing stage or an ECO round (``eco_hold_*``) placed, and any delay
cell of the kit (HB*, DLY*) off the clock nets. Buffers on clock nets are
clock cells and are counted apart. The target is at most 300 at the closed
960 MHz top.

14 Sign-off levels and the 1.0 GHz revision
-------------------------------------------

Each level has a sign-off configuration that includes its locked limits. The
table below gives the levels.

=============  ===============  ===================  ===========================
Level          Top layer        IR budget            Macros
=============  ===============  ===================  ===========================
cxp_slice      M6               1.5%                 fakeram_256x128, 3 mW each
cxp_tracker    M6               1.5%                 fakeregfile_128x64, 2 mW each
cxp_top        M7               1.5%                 the hardened partitions
=============  ===============  ===================  ===========================

The 1.0 GHz revision is delivered from the frozen 960 MHz databases by timing
ECO rounds. Function, floorplan, macros, pins and the clock tree stay as they
are. Sizing, Vt swaps, buffering and cell moves may touch at most 4% of each
level's instances, which is about 650 instances of a slice and 360 of the
tracker at the sizes of the first placements. The four slices keep one master, so a slice
ECO must close the worst of the four placements. SLVT stays at most 35% of the
cells of each level.

The period falls by 41.6 ps to 1000 ps. The locked setup uncertainty of
31.3 ps still binds, which is 1.3 ps more than 3% of the new period. The port
budgets are percentages and follow the period. Every path with less than
41.6 ps of setup slack at 960 MHz must be repaired in the ECO rounds, so the
960 MHz closure should keep SLVT well under the cap and avoid paths that
need restructuring.

14.1 Budgets of the 1.0 GHz revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's partition constraints keep the shares of section 7.4 at the
1000 ps period, and scan shift keeps its 10 ns period and its constraints.
The table below gives the slice's budgets at both periods.

==============================================  ===========  ===========
Item                                            960 MHz      1.0 GHz
==============================================  ===========  ===========
period                                          1041.6 ps    1000 ps
setup uncertainty (locked)                      31.3 ps      31.3 ps
input budget outside the partition, 50%         521 ps       500 ps
output budget outside the partition, 70%        729 ps       700 ps
output register and FIFO head, kept inside      312 ps       300 ps
farthest input arrival (30% + 145 + 50 ps)      507 ps       495 ps
top's wire between two partitions (20% + unc.)  240 ps       231 ps
output hold budget (clock report of the top)    -40 ps       -40 ps
==============================================  ===========  ===========

The farthest input keeps 5 ps of its budget, against 14 ps at 960 MHz,
because the 145 ps of repeated spine wire and the 50 ps merge do not scale
with the period. The hold budget is set by the top's clock skew and does
not follow the period either.

The ECO limits are counted on the routed 960 MHz database of each level,
fill and taps aside. The table below gives the starts of the revision, the
databases of the whole sign-off run, and what 4% and 35% allow in each.

=============  ============  ================  ============  =============
Level          Cells         4% touched        SLVT cells    35% SLVT
=============  ============  ================  ============  =============
cxp_slice      20,787        831               844 (4.1%)    7,275
cxp_tracker    9,362         374               21 (0.2%)     3,276
cxp_top        9,691         387               187 (1.9%)    3,391
=============  ============  ================  ============  =============

Every level starts far below the SLVT cap, so Vt swaps in place are the
cheapest fix, then sizing with legal moves of neighbours, then buffering.
