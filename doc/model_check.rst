.. ---------------------------------------------------------------------------
.. model_check.rst  Murphi models of the protocol and slice pipeline
.. ---------------------------------------------------------------------------

Chaldene-CXP model checking
===========================

The coherence protocol of the proxy and the set pipeline of a tag slice are
each described by a small Murphi model and checked exhaustively with rumur
(Debian package ``rumur``, version 2025.02.02). The protocol model
(``formal/cxp_protocol.m``) works at the level of messages. The pipeline
model (``formal/cxp_pipeline.m``) works cycle by cycle. ``make model`` runs
both and then the expected-failure variants. It runs outside CI.

1 Protocol model
----------------

The protocol model contains the home agent, the proxy, the link and the
chiplet's cache. One rule firing is one message step. Each proxy request is
applied whole at the head of its queue, because the pipeline that spreads it
over four cycles has its own model.

The parts of the model are listed in the table below.

==================  ==========================================================
Part                Contents
==================  ==========================================================
home agent          memory per line (fresh or stale), one snoop per line,
                    a queue of fill and evict notices per line, acceptance
                    of write-backs
fabric ports        one request queue in acceptance order, fed by
                    ``fab_snp_req`` and ``fab_fill``, and one response slot
                    on ``fab_snp_rsp``
proxy               one shadow set, eviction buffer with a back-invalidate
                    flag per entry, tracker entries
link                credited queues each way, ``lnk_proxy_up``,
                    ``lnk_link_up`` and one proxy reset
chiplet             state I, S, E or M per line, fill data in flight, dirty
                    write-back in flight, one link message in process
==================  ==========================================================

Fill data (home agent to chiplet) and write-backs (chiplet to home agent)
travel outside the proxy as unordered messages, one per line. A read request
and its grant are a single step, so the grant never waits for ``fab_fill``.

The sizes are given in the table below. They are the smallest at which a
fill makes a victim, the eviction buffer fills and two link messages are
outstanding.

================  =====  =====================================================
Constant          Value  Meaning
================  =====  =====================================================
LINE_COUNT        2      lines, both in one set (a scalarset)
ways              1      a fill of the other line always makes a victim
EB_ENTRIES        1      eviction-buffer entries
TRACKER_ENTRIES   2      tracker entries
QUEUE_DEPTH       2      requests between the fabric ports and the set
LINK_CREDITS      1      credits, and messages queued, in each direction
NOTICE_DEPTH      1      notices queued at the home agent per line
RESET_COUNT       1      proxy resets in a run (second start state)
================  =====  =====================================================

2 Pipeline model
----------------

The pipeline model contains one slice, its forward port and the tracker's
receive path. One firing of the ``clock`` rule is one cycle. Its parameters
are the inputs of the cycle: a snoop on the snoop bus, a fill on the update
bus with the order bit, and a message from the link. A separate ``reset``
rule can fire in any state, including one with messages in both output
queues, and returns the slice, the tracker and the link to the start state.

The state of the model is listed in the table below.

====================  ========================================================
State                 Contents
====================  ========================================================
bank queues           2 entries for bank 0, 1 for bank 1, with the top's
                      credits
stages R, D, C, W     one operation each, read data registered at the end of D
set banks             macro contents per set, bank 0 read in even cycles,
                      written in odd cycles, bank 1 the reverse
bypass register       one per bank, set index and contents written in C
eviction buffer       2 entries, written at the end of C
response FIFO         1 entry, with pass-through
forward FIFO          1 entry, forwarded snoops
back-invalidate       1 entry, the victim's buffer index
queue
forward port          preference register, changed only by a grant
tracker               1 entry, the free-map mark, check stage and read stage
link                  the sent entry, and the previous cycle's message for a
                      duplicate
====================  ========================================================

Lines 0 and 1 share set 0 on bank 0, and line 2 has set 1 on bank 1. A set
holds one line. An operation is issued only when the slice holds, beyond
the reservations of the operations in R, D and C, one free eviction-buffer
entry and, for a snoop, one forward FIFO slot and one response FIFO slot, or,
for a fill, one back-invalidate queue slot. This is the only stall. The top
taking a response and the tracker's grant are separate rules that can fire
at any point between two clocks. A grant takes the head of the queue that
the port shows. When both queues hold a message, that is the queue that the
last grant did not serve.

3 Properties
------------

Every property is an assertion where the event happens, or an invariant.
The rumur option ``--deadlock-detection stuttering`` is on in both models.

The protocol model's properties are listed in the table below.

================  ============================================================
Property          Check
================  ============================================================
ownership         a snoop is answered locally only when the chiplet holds the
                  line in state I and no fill data for it is in flight
data              memory is fresh whenever the home agent reads it (at a
                  grant and at every snoop response)
order             a snoop is applied after every notice that the home agent
                  queued for its line before sending it
deadlock          liveness: from every state, a state with every queue,
                  entry and message drained can be reached
unexpected        an answer for a free entry or of the wrong kind, a response
                  with no snoop, a second write-back and an allocation or
                  free of an unexpected entry are errors
order covers      the tracker sends a forwarded snoop while the
                  back-invalidate of its line waits, and a back-invalidate
                  while a forwarded snoop to its line waits; an order never
                  seen is reported as an error
================  ============================================================

The liveness check is meaningful only in the start state without a proxy
reset, because a reset drains every state. The start state with a reset
checks the states that follow it.

The tracker of the protocol model sends any entry that is waiting, in any
order, and takes a victim's back-invalidate into the tracker at any time
after the victim was made. A back-invalidate and a forwarded snoop to one
line can therefore reach the link either way round, as the slice's two
queues allow. The two order covers show that both orders occur in the
explored states, so every property above holds for both.

The pipeline model's properties are listed in the table below.

==================  ==========================================================
Property            Check
==================  ==========================================================
bypass              the set seen in C (bypass or read data) equals a reference
                    copy updated by every earlier operation on the set
stall after read    an operation in C always finds its eviction-buffer entry
                    and its FIFO or back-invalidate queue slot
order               operations on a set reach C in acceptance order
freed twice         no tracker entry or eviction-buffer entry is freed when
                    it is already free
one message         a valid eviction-buffer entry is named by exactly one
                    message in the forward FIFO, the back-invalidate queue
                    or the tracker, a free one by none
port turns          while a queue holds a message, the port serves the other
                    queue at most once before it
link wait           a valid tracker entry waits only for its answer
==================  ==========================================================

Deadlock freedom of the pipeline is checked through the last two
invariants. A held entry waits only for the link, and the top, the grant
and the link never wait for the slice, so every bank queue head can issue.
Rumur's liveness check was tried on an earlier cut of this model (602,194
states). It proved about 50 states a second and was stopped after four
minutes, so it was removed.

4 Run figures
-------------

The figures below are from ``make model`` on the project machine, with 2
threads and ``cc -O2 -mcx16``, after the back-invalidate queue was added to
the pipeline model and the order covers to the protocol model. The whole
target, with the variants of section 5 that stop on a trace, took 5 min 15 s.

==============  ==========  ============  =======  ======
Model           States      Rules fired   Seconds  Result
==============  ==========  ============  =======  ======
cxp_protocol    5,968,293   26,871,996    119      pass
cxp_pipeline    1,494,219   13,686,786    70       pass
==============  ==========  ============  =======  ======

Both order covers of the protocol model were hit (60,412 firings each). The
protocol model's state space is the same as before the covers were added.
The pipeline model is smaller than its earlier cut (3,507,142 states in
172 s), because its forward FIFO now holds snoops alone in one entry. Each
model must finish in ``MODEL_TIMEOUT`` (300 s), and a time-out fails the
target.

5 Expected failures
-------------------

Every rule that a model depends on is a constant set to true. For each
variant, ``make model`` sets one constant to false, generates the model under
``build/model``, and checks that the verifier stops with the error named in
the table below. A variant that passes fails the target.

==========================  ===========================  ================  ========
Constant                    Variant                      Error             States
==========================  ===========================  ================  ========
CHIPLET_DROPS_BEFORE_UP     no_chiplet_drop              ownership         13,168
ACCEPT_ONLY_WHILE_ACTIVE    no_active_accept             ownership         8,397
PROXY_WAITS_FOR_LINK_DOWN   no_link_down_wait            ownership         7,087
ANSWER_AFTER_WRITE_BACK     no_answer_write_back_wait    data              111,492
ACK_AFTER_WRITE_BACK        no_ack_write_back_wait       data              407,039
ANSWER_AFTER_FILL_DATA      no_answer_fill_wait          data              104,247
ACK_AFTER_FILL_DATA         no_ack_fill_wait             ownership         108,254
HOME_TAKES_RESPONSES        no_free_response             deadlock          556,001
SNOOP_AFTER_NOTICE          no_notice_first              order             190
SEND_IN_ANY_ORDER           fixed_send_order             order cover       5,967,801
RESERVE_EB                  no_eb_reserve                stall after read  74,842
RESERVE_FIFO                no_fifo_reserve              stall after read  385
RESERVE_BIQ                 no_biq_reserve               stall after read  41,605
BYPASS_REGISTER             no_bypass                    bypass            10,368
ORDER_BIT                   no_order_bit                 order             5,302
MARK_IN_CHECK               no_mark_in_check             freed twice       28,014
INDEX_WITH_OWNER            no_owner_index               one message       37,094
SNOOP_TURN                  no_snoop_turn                port turns        377,546
BACK_INV_TURN               no_back_inv_turn             port turns        249,991
RESET_CLEARS_BIQ            no_queue_reset               one message       27,389
==========================  ===========================  ================  ========

The state counts are those explored up to the error in the run of section
4. They change a little from run to run, because the two threads share the
search. Every variant with a trace stops within 12 s.

The variant fixed_send_order has no trace. A cover that is never hit is
reported only when the search ends, as "not hit" and one error, with exit
status 1. It was run once on its own with one thread (71 s, the cover of a
back-invalidate sent while a forwarded snoop to its line waits not hit),
and its check of the log differs from that of the other variants, which
read the text of the trace.

6 Counterexamples
-----------------

Each counterexample below is the verifier's shortest trace for one variant.
The rule it shows is one that the specification must state, and the
testbench case named after it must reproduce the trace on the RTL.

6.1 Chiplet raises the link with lines held (no_chiplet_drop)
  Line 1 is granted to the chiplet and its notice is accepted. The proxy is
  reset, the chiplet lowers and raises ``lnk_link_up`` without dropping
  line 1, and a snoop to line 1 then misses the cleared shadow tags and is
  answered invalid. Rule: the chiplet raises ``lnk_link_up`` only when it
  holds no line, expects no fill data and has every write-back accepted.
  Testbench: reset run, proxy reset with lines held and a snoop to a held
  line in the first cycle after the link is active.

6.2 Fabric accepted while the link is down (no_active_accept)
  After the reset the proxy is up while the chiplet is still dropping, and a
  snoop accepted then is answered invalid. Rule: ``fab_snp_req_ready`` and
  ``fab_fill_ready`` are high only while the link is active. Testbench: reset
  run, ``lnk_link_up`` held low after ``lnk_proxy_up`` rises, checking that
  both ready outputs stay low.

6.3 Proxy comes up before the chiplet has seen it go down (no_link_down_wait)
  The proxy is reset and finishes initialization before the chiplet lowers
  ``lnk_link_up``, so the chiplet never drops its lines. This case was found
  by the model. The specification did not say how the chiplet is made to see
  the fall of ``lnk_proxy_up``. Rule: after a reset the proxy raises
  ``lnk_proxy_up`` only once it has sampled ``lnk_link_up`` low. Testbench:
  latency run, in which the link model keeps ``lnk_link_up`` high through
  the reset and ``lnk_proxy_up`` must stay low until it falls. The tracker
  implements the rule, and the run fails on the tracker without it.

6.4 Back-invalidate acknowledged before the write-back arrives (no_ack_write_back_wait)
  Line 0 is filled exclusive and written. A fill of line 1 makes it a
  victim. The chiplet sends the write-back and acknowledges at once, the
  acknowledgement frees the buffer entry, and a snoop to line 0 is answered
  invalid while the write-back is still in flight, so the home agent reads
  stale memory. Rule: the chiplet acknowledges a back-invalidate, or answers
  a snoop, only after the home agent has accepted every dirty write-back of
  that line, and that acceptance never waits for ``fab_fill``. Testbench:
  victims run, link model that delays the write-back and a snoop to the
  victim right after the acknowledgement.

6.5 Snoop answered before the write-back arrives (no_answer_write_back_wait)
  A downgrading snoop finds line 1 modified. The chiplet answers M before the
  home agent has the data. The rule of 6.4 covers this. Testbench: covered
  by the home agent model in the bench, not by a proxy check, since the
  proxy only passes the answer.

6.6 Back-invalidate overtakes the fill data (no_ack_fill_wait)
  The fill notice of line 1 is applied, and a fill of line 0 makes line 1 a
  victim before line 1's data reaches the chiplet. The chiplet acknowledges
  with nothing held, the entry is freed, and the data then arrives. A later
  snoop to line 1 is answered invalid. Rule: a back-invalidate or snoop that
  meets an outstanding fill is processed only after the data has arrived,
  and the line is then dropped or downgraded; outstanding fill data never
  waits for ``fab_fill``. Testbench: victims run, link model that holds fill
  data back past the back-invalidate, then a snoop to the victim.

6.7 Snoop overtakes the fill data (no_answer_fill_wait)
  The same race with a downgrading snoop. The chiplet answers I, the data
  arrives and the line is written, and the home agent reads stale memory.
  The rule of 6.6 covers it. Testbench: as 6.6 with a snoop hit in place of
  the victim.

6.8 Home agent holds responses for a fill (no_free_response)
  A local response waits in the response slot, a snoop behind it waits for
  the slot, the request queue is full, and the home agent will not take the
  response until its notice is accepted. No rule can fire. Rule: a home agent
  accepts snoop responses without waiting for ``fab_fill`` or
  ``fab_snp_req`` to progress. Testbench: backpressure run, with
  ``fab_snp_rsp_ready`` never tied to ``fab_fill_ready``, which is a rule for
  the bench's home agent model.

6.9 Snoop sent before its line's notice was accepted (no_notice_first)
  The home agent grants line 1, sends a snoop to it while the fill notice is
  still waiting at ``fab_fill``, and the snoop is accepted first and missed.
  Rule: the home agent sends a snoop to a line only after ``fab_fill`` has
  accepted every notice for that line. Testbench: same_bank run, notice held
  by ``fab_fill_ready`` low and a snoop to the same line accepted first,
  which must be answered invalid (the order is that of acceptance).

6.10 Buffer entry found missing in C (no_eb_reserve)
  Two operations that both may need an eviction-buffer entry issue in
  consecutive cycles with one entry free. The second finds no entry in C.
  Rule (already in the plan): an operation issues only while one entry is
  free beyond those reserved by operations in R, D and C. Testbench:
  evict_full run.

6.11 FIFO slot found missing in C (no_fifo_reserve)
  Two missing snoops are in flight with one free response slot. Rule (in the
  plan): slots are reserved at issue in the same way. Testbench:
  backpressure run.

6.12 Operation misses the previous one's write (no_bypass)
  Two fills to set 0 issue in consecutive bank-0 slots. The second reads the
  macro before the first's write. Rule (in the plan): the bypass register.
  Testbench: same_bank run, back-to-back fills and snoops to one set.

6.13 Snoop and fill reach their heads together (no_order_bit)
  A snoop accepted before a fill to the same set reaches the slice in the
  same cycle, and the slice puts the fill first. Rule: the top sends an order
  bit with the two requests, and the bank queue writes them in acceptance
  order. Testbench: same_bank run, snoop then fill to one line reaching one
  bank together, the snoop accepted first; the snoop must be answered
  invalid.

6.14 Duplicate answer in the next cycle (no_mark_in_check)
  An answer passes the check, and its copy in the next cycle passes too,
  because the read stage frees the entry only at the end of that cycle. The
  entry is freed twice. Rule: the tracker marks the entry answered in the
  cycle of the check. Testbench: stray run, one answer repeated in the next
  cycle, checking one response, one completion and RX_ERROR set.

6.15 Buffer hit carries the index (no_owner_index)
  A snoop that hits a victim in the buffer carries its index, so two
  messages name the entry. Rule (in the plan): only the message that made an
  entry carries its index. Testbench: double_free run.

6.16 Victim finds the back-invalidate queue full (no_biq_reserve)
  Two fills to the full set 0 issue on consecutive bank-0 slots with one
  queue slot free. The first victim takes the slot in C, the tracker does
  not grant before the second reaches C, and the second victim has nowhere
  to go. Rule (in the plan): fills reserve a queue slot at issue, counting
  the fills in R, D and C. Testbench: queues_full run.

6.17 Back-invalidates first at the forward port (no_snoop_turn)
  A victim waits in the queue when a forwarded snoop enters the forward
  FIFO. The grant takes the victim, its answer frees the tracker entry, a
  second victim arrives, and the next grant takes it too while the snoop
  still waits. Rule (in the plan): when both queues hold a message, the port
  serves the one that the last grant did not. Testbench: turns_victims run.

6.18 Forwarded snoops first at the forward port (no_back_inv_turn)
  The victim of line 0 waits in the queue while snoops to line 0 hit the
  buffer and are forwarded one after another. Each grant takes a snoop, and
  the victim is passed over twice. Rule: as 6.17. Testbench: turns_snoops
  run, with FORWARD_ALL set.

6.19 Reset leaves a victim queued (no_queue_reset)
  A victim is in the queue when the slice is reset. The reset frees every
  buffer entry, but the queue still names entry 0, so a back-invalidate
  would later carry the index of a free or reused entry. Rule (in the plan):
  the reset clears the queue, the forward FIFO and their credits together
  with the buffer. Testbench: queues_reset run.

6.20 Tracker sends back-invalidates last (fixed_send_order)
  With the tracker holding back a back-invalidate while a forwarded snoop
  waits, no back-invalidate is ever sent while a snoop to its line waits.
  This variant checks the covers, not the design. It shows that the protocol
  model explores both orders, which the slice's two queues make possible.
  Testbench: victims run, whose link model answers in any order.

7 Decisions
-----------

The models' writer had to decide the points below, which the plan did not
settle. The specification should adopt them or state its own.

- The home agent serializes per line. It neither grants a line nor snoops it
  while its own snoop to that line is outstanding.
- The chiplet takes one link message at a time, in link order, and holds it
  while it waits for fill data or a write-back acceptance. This is safe only
  because neither wait depends on the proxy.
- The chiplet makes read requests only while the link is active, and does
  not request a line again until its write-back has been accepted.
- The home agent may drop an evict notice. A shadow tag is then stale, which
  costs a forward and a back-invalidate but never coherence.
- A proxy reset discards the snoops that it had accepted, and the model lets
  the home agent forget them without reading memory. How the home agent
  learns of the reset is outside the proxy.
- The chiplet's write-back is accepted by the home agent before a snoop
  answer is sent (6.5). A protocol in which the answer M announces data
  still to come would also be safe, and would need a home agent model
  that waits for the data.
- Back-invalidates of victims wait in a back-invalidate queue of their own,
  which fills alone reserve, and share the forward port with the forward
  FIFO, which snoops alone reserve. The port's turns are checked as a bound
  on how often a waiting message is passed over, since the model has no
  liveness check of its own.

8 What the models leave out
---------------------------

Each model was cut down to run in under five minutes. The table below lists
what each one leaves out.

==============  ==============================================================
Model           Left out
==============  ==============================================================
cxp_protocol    more than one set, associativity and nru, downgrade notices,
                FORWARD_ALL, the four slices and their response merge, credit
                return latency, more than one proxy reset per run, the fatal
                link error (the chiplet never lowers ``lnk_link_up`` while
                ``lnk_proxy_up`` is high), AHB registers
cxp_pipeline    downgrading snoops (every snoop reserves a buffer entry),
                associativity and nru, two sets on one bank (the bypass index
                compare is never false), the other three slices (the grant
                can fire at any time instead), a second tracker entry, the
                response merge and the top's fabric queues, a second slot in
                any output queue
==============  ==============================================================

Note that with one eviction-buffer entry the pipeline model never forwards
a snoop that hits the buffer, because every snoop reserves the only entry.
Two entries are therefore the least at which 6.15 can occur. The queues of
the RTL have four entries, and the model's single entries were chosen to make
them fill. The back-invalidate queue must stay shorter than the buffer in the
model, because a queue of two could never overflow with two buffer entries,
and its reservation would go unchecked. A second forward FIFO slot took the
model to 4.5 million states and about 230 s with two threads, too close to
the limit.
