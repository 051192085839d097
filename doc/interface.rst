Chaldene-CXP interface specification
====================================

Chaldene-CXP sits between the home agents of the I/O die and the die-to-die
link to one compute chiplet. It keeps shadow tags of every line that the
chiplet may hold, answers a snoop that misses locally and forwards a snoop
that hits. Everything on this page is seen at the ports of ``cxp_top`` or at
the ports between the three levels, and is the reference for the testbench
and the reference model. All ports are synchronous to ``clk``.

1 Addresses and shadow tags
---------------------------

A line address (LA) has 40 bits (46-bit physical address, 64-byte lines).
The fields below are used throughout.

=============  =========  ===================================================
Field          Bits       Use
=============  =========  ===================================================
slice          LA[1:0]    selects ``u_slice0`` to ``u_slice3``
bank           LA[2]      set bank within the slice
row            LA[10:3]   macro row within the bank (256 rows)
tag            LA[39:11]  29-bit tag
=============  =========  ===================================================

A set holds 8 ways of 32 bits. Way ``w`` occupies bits ``32w+31:32w`` of the
256-bit set. Ways 0 to 3 are in the lower macro of the bank, ways 4 to 7 in
the upper macro.

=========  =======  =========================================================
Way bits   Field    Meaning
=========  =======  =========================================================
28:0       tag      LA[39:11]
30:29      state    0 invalid, 1 shared, 2 exclusive (3 is never written)
31         nru      recently used, for the victim choice
=========  =======  =========================================================

A way hits when its state is not invalid and its tag equals the request's.

2 Ports of cxp_top
------------------

The ports are listed by edge in the table below. Directions are seen from the
proxy.

========================  ====  =====  ==========================================
Port                      Dir   Width  Description
========================  ====  =====  ==========================================
clk                       in    1      main clock, 960 MHz
rst_n                     in    1      reset, active low, asynchronous at the pin
fab_snp_req_valid         in    1      snoop request valid
fab_snp_req_ready         out   1      snoop request ready (registered)
fab_snp_req_data          in    96     snoop request, section 3.1
fab_fill_valid            in    1      fill notice valid
fab_fill_ready            out   1      fill notice ready (registered)
fab_fill_data             in    64     fill notice, section 3.2
fab_snp_rsp_valid         out   1      snoop response valid
fab_snp_rsp_ready         in    1      snoop response ready
fab_snp_rsp_data          out   64     snoop response, section 3.3
lnk_tx_valid              out   1      link message to the chiplet
lnk_tx_data               out   128    link message, section 4.1
lnk_tx_credit             in    1      one pulse returns one transmit credit
lnk_rx_valid              in    1      link message from the chiplet
lnk_rx_data               in    128    link message, section 4.2
lnk_rx_credit             out   1      one pulse returns one receive credit (registered)
lnk_proxy_up              out   1      proxy initialized (registered)
lnk_link_up               in    1      link layer up and chiplet ready
ahb_hsel                  in    1      AHB-Lite select
ahb_haddr                 in    12     byte address
ahb_htrans                in    2      transfer type
ahb_hwrite                in    1      write
ahb_hsize                 in    3      transfer size, only 2 (word) is legal
ahb_hwdata                in    32     write data
ahb_hready                in    1      bus ready
ahb_hreadyout             out   1      slave ready
ahb_hresp                 out   1      0 OKAY, 1 ERROR
ahb_hrdata                out   32     read data
scan_en                   in    1      scan shift enable
test_mode                 in    1      test mode, 0 in functional operation
scan_in                   in    40     scan chain inputs
scan_out                  out   40     scan chain outputs
========================  ====  =====  ==========================================

Every ready and credit output is driven from a register, and no output
depends combinationally on an input. The valid/ready ports transfer on a
rising edge of ``clk`` at which valid and ready are both high. Valid must not
depend on ready, and data must be stable while valid is high and ready low.
``fab_snp_rsp_valid``, once high, stays high until its response is
transferred.

Scan chains are assigned as follows: ``scan_in[8s+7:8s]`` and
``scan_out[8s+7:8s]`` belong to slice ``s``, bits 35 to 32 to the tracker and
bits 39 to 36 to the top's own registers.

3 Fabric messages
-----------------

3.1 Snoop request
~~~~~~~~~~~~~~~~~

==========  =======  ==========================================================
Bits        Field    Meaning
==========  =======  ==========================================================
39:0        addr     line address
40          inv      1 invalidating snoop, 0 downgrading snoop
47:41       -        reserved, ignored
71:48       txn      home agent's transaction identifier, returned unchanged
83:72       src      home agent's source identifier, returned unchanged
95:84       -        reserved, ignored
==========  =======  ==========================================================

3.2 Fill notice
~~~~~~~~~~~~~~~

==========  =======  ==========================================================
Bits        Field    Meaning
==========  =======  ==========================================================
39:0        addr     line address
41:40       kind     0 fill shared, 1 fill exclusive, 2 evict, 3 downgrade
63:42       -        reserved, ignored
==========  =======  ==========================================================

A fill notice is never answered.

3.3 Snoop response
~~~~~~~~~~~~~~~~~~

==========  =========  ========================================================
Bits        Field      Meaning
==========  =========  ========================================================
23:0        txn        from the request
35:24       src        from the request
36          forwarded  1 answered by the chiplet, 0 answered locally
38:37       state      chiplet's state before the snoop (0 I, 1 S, 2 E, 3 M);
                       0 for a local answer
63:39       -          0
==========  =========  ========================================================

Every accepted snoop request gets exactly one response, unless a reset or a
fatal link error intervenes (section 6).

4 Link messages
---------------

4.1 Transmit (proxy to chiplet)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  ==========================================================
Bits        Field    Meaning
==========  =======  ==========================================================
1:0         type     1 forwarded snoop, 2 back-invalidate
2           inv      snoop: 1 invalidating, 0 downgrading; back-invalidate: 1
7:3         -        0
15:8        entry    tracker entry (0 to 255), echoed by the answer
55:16       addr     line address
127:56      -        0
==========  =======  ==========================================================

4.2 Receive (chiplet to proxy)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  ==========================================================
Bits        Field    Meaning
==========  =======  ==========================================================
1:0         type     1 snoop answer, 2 back-invalidate acknowledgement
                     (0 and 3 are never valid)
3:2         state    snoop answer: chiplet's state before the snoop
7:4         -        ignored
15:8        entry    tracker entry of the message answered
127:16      -        ignored
==========  =======  ==========================================================

4.3 Credits and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~

The link is active while ``lnk_proxy_up`` and ``lnk_link_up`` are both high.
``lnk_proxy_up`` rises once the proxy has finished its initialization (section
6) and ``lnk_link_up`` has been sampled low at least once from the last rising
edge of ``clk`` at which ``rst_n`` is sampled low on. It stays high until the
next reset. While the link is not active, both sides hold zero credits, the
proxy drives no ``lnk_tx_valid``, returns no receive credit and discards every
received message.

When the link becomes active, the proxy returns 16 receive credits, one per
cycle by a one-cycle pulse on ``lnk_rx_credit``, and then one credit for each
received message that it has consumed, whether processed or dropped. The link
layer returns transmit credits on ``lnk_tx_credit``, one per pulse. The proxy
sends a message only while it holds a transmit credit and uses one per
message. It can hold up to 255 transmit credits.

A fall of ``lnk_link_up`` is a fatal link error when ``lnk_proxy_up`` is high
at the edge that first samples ``lnk_link_up`` low. ``lnk_tx_valid`` and
``lnk_rx_credit`` can still be high at the edge after that one, and
``fab_snp_req_ready`` and ``fab_fill_ready`` at the two edges after it. A
fatal link error sets the sticky status bit LINK_FATAL. The proxy then stops
accepting fabric requests, and forwarded snoops still outstanding are never
answered. Recovery is by reset of the proxy and the chiplet together. A fall
with ``lnk_proxy_up`` low at that edge is not an error. The chiplet must raise
``lnk_link_up`` only once it holds no cached line, so after a reset of the
proxy it drops every line while ``lnk_proxy_up`` is low and keeps
``lnk_link_up`` low until that is done. In a reset the chiplet keeps
``lnk_link_up`` low at least through the last edge at which ``rst_n`` is
sampled low.

5 Behaviour
-----------

5.1 Fabric ports
~~~~~~~~~~~~~~~~

``fab_snp_req_ready`` and ``fab_fill_ready`` are low while the proxy is in
reset or initializing, and while the link is not active. The snoop queue and
the fill queue hold 4 requests each.

A fill notice never waits for room in a slice's queue of forwarded snoops,
since fill notices take no place in it. When the forwarded snoops of a slice
are held for want of transmit credits, fill notices that need no victim and
go to a bank with no snoop waiting are still taken at that bank's rate of one
every other cycle. Offered at that rate, each is accepted at the first edge
at which it is offered, and ``fab_fill_ready`` stays high.

5.2 Snoop requests
~~~~~~~~~~~~~~~~~~

A snoop is looked up in the shadow tags of its set and in the slice's
eviction buffer.

=====================================  ========================================
Lookup result                          Action
=====================================  ========================================
tag hit, invalidating snoop            tag way invalidated, line moved to a new
                                       eviction-buffer entry, forwarded with
                                       that entry's index
tag hit, downgrading snoop             way state becomes shared if exclusive,
                                       forwarded with no index
eviction-buffer hit only               forwarded with no index, no change
miss, FORWARD_ALL set                  forwarded with no index, no change
miss                                   answered locally (forwarded 0, state 0)
=====================================  ========================================

A snoop never changes the nru bits.

5.3 Fill notices
~~~~~~~~~~~~~~~~

================  ============================================================
Kind              Action
================  ============================================================
fill shared       tag hit: state shared; miss: allocate a way in state shared
fill exclusive    tag hit: state exclusive; miss: allocate in state exclusive
evict             tag hit: way cleared (tag, state and nru to 0); miss: none
downgrade         tag hit: state shared; miss: none
================  ============================================================

A fill shared or fill exclusive that hits or allocates way ``w`` sets its nru
bit, and a downgrade leaves the nru bits as they are. If all eight nru
bits of the set are then set, the other seven are cleared. Allocation takes
the lowest-numbered invalid way. When no way is invalid the set is full, and
the victim is the lowest-numbered way whose nru bit is clear. The victim's
line moves to a new eviction-buffer entry and a back-invalidate for it is
sent over the link with that entry's index.

5.4 Eviction buffer and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has ``EB_ENTRIES`` eviction-buffer entries. An entry is made by a
victim and by an invalidating snoop that hits the tags. Only the message that
made an entry carries its index, and only that message's answer frees it.

The tracker holds each forwarded snoop and back-invalidate in one of 256
entries from the cycle it is accepted until its answer arrives. A received
message is dropped, with its credit still returned, when it names a free
entry, when its type does not match the entry (a snoop answer for a
back-invalidate or the reverse), or when its type is 0 or 3. A dropped
message sets RX_ERROR with its entry number and counts in RX_ERROR_COUNT; it
produces no response and frees nothing. A second answer for one entry is
dropped even when it arrives in the cycle right after the first.

5.5 Order
~~~~~~~~~

Requests are applied to a set in the order in which the fabric ports accepted
them. A fill notice accepted in the same cycle as a snoop request is ordered
first. Requests to different sets, or to different banks, may complete in any
order, so responses may return in an order other than that of the requests.

=====================================  ========================================
Requests that meet                     Outcome
=====================================  ========================================
snoop and fill on one line             the later sees the earlier's effect
two fills on one set                   applied in acceptance order
snoop after a victim, or after an      forwarded (eviction-buffer hit), or
invalidating snoop that hit, on one    answered locally once the answer that
line                                   frees the entry has been received, as
                                       below
snoop and back-invalidate              both forwarded; each answer frees only
acknowledgement on one line            its own entry
forwarded snoop and back-invalidate    either may reach the link first
on one line
answers of two tracker entries         processed in link order
responses of two snoops                order free
=====================================  ========================================

The answer that frees an entry is the back-invalidate's acknowledgement, or
the answer to the invalidating snoop that made the entry. A snoop of the
entry's line is answered locally only if that answer was received at an edge
before the one at which its response is transferred. One accepted after the
edge at which that answer is received is answered locally once 16 cycles with
``fab_snp_rsp_ready`` high have passed after that edge and after the transfer
of every snoop response owed to answers received up to that edge. Otherwise,
either outcome is allowed.

Each slice holds its forwarded snoops and its back-invalidates in two queues
of its own, which share the slice's port to the tracker. When both queues
hold a message, the port serves the queue that was not served at the slice's
last grant. A forwarded snoop that meets the back-invalidate of its line
(an eviction-buffer hit) can therefore be sent before or after it, and both
orders are correct, because the snoop frees no entry and the
back-invalidate's entry stays live until its acknowledgement.

The tracker grants a slice that requests alone every other cycle, while it
has free entries and transmit credits, and never grants one slice in two
consecutive cycles. While both queues of such a slice hold messages, each is
served at least at every second grant, so the slice sends a forwarded snoop
and a back-invalidate at least every 4 cycles. Snoop responses of its
forwarded snoops, and fill notices to it that make victims, are then
transferred at least every 4 cycles. A forwarded snoop that finds only
back-invalidates waiting is sent after at most one of them, so its response
takes at most 4 cycles longer than with the slice otherwise idle.

6 Reset and initialization
--------------------------

``rst_n`` must be held low for at least 4 cycles of ``clk``. The reset
clears all queues, the shadow tags, the eviction buffers, the tracker and the
registers. Requests accepted before the reset and not yet answered are
discarded. After ``rst_n`` rises, each slice writes every row of its macros
with invalid ways, which takes 256 cycles, and the ready outputs stay low
until every slice and the tracker have finished and the link is active.

The reset reaches the ports at fixed edges of ``clk``, counted from the first
rising edge at which ``rst_n`` is sampled low (edge 1). ``rst_n`` passes the
two flops of the reset synchronizer at edges 1 and 2 and the two pipeline
registers in front of each partition and of the fabric queues at edges 3 and
4, and the registers behind them take their reset values at edge 5. The
fabric ready registers are cleared at edge 4 from the first pipeline
register, one edge ahead of the queues, so that no request is taken at the
edge that clears them. The AHB-Lite block takes the synchronizer output
without a pipeline register and is reset at edge 3. The table below gives
the edge after which each output holds its reset value, which a neighbour
first samples at the next edge.

====================================================  =======  ==========
Output                                                Value    After edge
====================================================  =======  ==========
``fab_snp_req_ready``, ``fab_fill_ready``             0        4
``fab_snp_rsp_valid``, ``lnk_tx_valid``,              0        5
``lnk_rx_credit``, ``lnk_proxy_up``
====================================================  =======  ==========

Until then the ports work as before the reset. Requests accepted at edges 1
to 4 are discarded. Responses, link messages and credits transferred at edges
1 to 5 are those of the proxy before the reset and follow every rule of this
specification, and none is transferred from edge 6 until the link is active
again. After power-up the outputs are undefined until the edges in the
table, counted in the first reset of at least the minimum length.

The AHB-Lite block clears its registers at edge 3, so a write whose data phase
ends there has no effect, and a transfer whose address phase is sampled at
edge 1 or 2 receives OKAY if it is legal, and otherwise the two-cycle ERROR
response of section 7, whose second cycle may fall after edge 3. The AHB-Lite
port is out of reset from the second rising edge of ``clk`` after the first
edge at which ``rst_n`` is sampled high. A transfer whose address phase is
sampled from edge 3 up to that edge receives an ERROR response and has no
effect.

7 Registers
-----------

The registers are 32 bits wide and word-addressed. A transfer with
``ahb_hsize`` other than 2, or to an address not listed, receives the two-cycle
ERROR response and has no effect. Writes to read-only registers are ignored.
Bits not listed read as 0, and writes to them are ignored.

The slave inserts no wait state. Every register is a flip-flop of the
AHB-Lite block, a read is loaded into the ``ahb_hrdata`` register at the edge
that samples its address phase, and a write takes ``ahb_hwdata`` at the edge
that ends its data phase. ``ahb_hreadyout`` is therefore high with OKAY in the
first cycle of the data phase of every legal transfer. The ERROR response
starts in the first cycle of the data phase, with ``ahb_hreadyout`` low and
``ahb_hresp`` high, and ends in the second with both high.

========  ===============  ====  =================================================
Offset    Name             Type  Contents
========  ===============  ====  =================================================
0x000     ID               RO    0x4358_5001
0x004     CTRL             RW    bit 0 FORWARD_ALL (every snoop is forwarded)
0x008     STATUS           RO    bit 0 INIT_DONE, bit 1 LINK_ACTIVE,
                                 bit 2 LINK_FATAL (sticky, cleared by reset),
                                 bit 3 RX_ERROR (sticky, write 1 to clear),
                                 bits 15:8 RX_ERROR_ENTRY (entry of the first
                                 dropped message since RX_ERROR was clear)
0x00C     RX_ERROR_COUNT   RO    dropped link messages
0x010     SNOOP_COUNT      RO    snoop requests accepted
0x014     LOCAL_COUNT      RO    snoops answered locally
0x018     FORWARD_COUNT    RO    snoops forwarded to the link
0x01C     FILL_COUNT       RO    fill notices accepted
0x020     BACK_INV_COUNT   RO    back-invalidates made
========  ===============  ====  =================================================

Counters are 32 bits, wrap, and are cleared by reset. Writing STATUS with
bit 3 set clears RX_ERROR and RX_ERROR_ENTRY.

A CTRL write applies to every snoop accepted from the edge that ends its data
phase on; a snoop accepted earlier and not yet answered may see either value.
LOCAL_COUNT, FORWARD_COUNT and BACK_INV_COUNT count a snoop or a victim when
the slice looks it up, whether or not its response or link message has left.
A read includes every accepted request and every such lookup that happened at
least 4 cycles before the edge that samples its address phase, and
LINK_ACTIVE and LINK_FATAL follow the link within 4 cycles. A dropped link
message sets RX_ERROR, RX_ERROR_ENTRY and RX_ERROR_COUNT when the tracker
checks it, in link order (section 8).

8 Obligations of the neighbours
-------------------------------

The shadow tags stay correct, and the proxy keeps moving, only while the
chiplet, the link layer and the home agents follow the rules in the table
below. The testbench's models of the neighbours follow every rule. A
neighbour that breaks one can leave a line held by the chiplet that no tag or
eviction-buffer entry tracks, or stop the proxy.

=====  ===========  ===========================================================
Rule   Neighbour    Rule
=====  ===========  ===========================================================
N1     chiplet      ``lnk_link_up`` is raised only while the chiplet holds no
                    cached line (section 4.3). After ``lnk_proxy_up`` falls,
                    ``lnk_link_up`` may fall, and its fall is then no error.
                    In a reset, ``lnk_link_up`` is kept low at least through
                    the last edge at which ``rst_n`` is sampled low.
N2     chiplet      A back-invalidate acknowledgement, or the answer to a
                    forwarded snoop, for a line that the chiplet held dirty
                    is sent only after the home agent has accepted the
                    chiplet's write-back of that line.
N3     home agent   Acceptance of a write-back from the chiplet never waits
                    for a transfer on ``fab_fill``.
N4     chiplet      A back-invalidate or forwarded snoop that meets
                    outstanding fill data for its line is acknowledged or
                    answered only after the data has arrived (and, for a
                    back-invalidate, been dropped).
N5     home agent   Delivery of outstanding fill data to the chiplet never
                    waits for a transfer on ``fab_fill``.
N6     home agent   ``fab_snp_rsp_ready`` is never held low to wait for a
                    transfer on ``fab_fill`` or ``fab_snp_req``.
N7     link layer   The credit and link-state rules of section 4.3 hold. The
                    link layer sends on ``lnk_rx_valid`` only while it holds a
                    receive credit, and gives the proxy at most 255 transmit
                    credits.
N8     system       After LINK_FATAL is set, the proxy and the chiplet are
                    reset together.
N9     home agent   A snoop request for a line is offered only after every
                    fill notice for that line that the home agent has issued
                    has been transferred on ``fab_fill``.
=====  ===========  ===========================================================

The entry of a back-invalidate is freed by its acknowledgement, and a snoop
that arrives after that is answered locally. Rules N2 and N4 therefore keep
the line tracked until the chiplet no longer holds it or its data. Rules N3,
N5 and N6 avoid a deadlock when the eviction buffer is full, because fill
notices then wait for acknowledgements, and acknowledgements wait in link
order behind snoop answers that need ``fab_snp_rsp_ready``. Rule N9 keeps a
snoop from being accepted ahead of the notice that put its line in the shadow
tags, where it would miss and be answered locally while the chiplet holds the
line.

Nothing is guaranteed after power-up until a reset of at least the minimum
length in section 6 has been applied. This holds for the outputs and for the
checks inside the RTL units, which are armed only once their own reset input
has been asserted for that length.
