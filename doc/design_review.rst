Chaldene-CXP design review
==========================

1 Findings
----------

The design was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the fix is
part of the design specification or the interface specification. A finding
is of high severity when the design could lose coherence, lose a response or
stop, and of medium severity when a budget had no margin. Findings DR-10 to
DR-15 are later cases on the link and the slice queues.

The table below lists every finding with the testbench run, model or flow run
that covers it. Testbench runs are the runs of the top-level testbench
(``+test=NAME``), and model variants are the expected failures of
``make model``, each of which turns one rule off. A test marked planned does
not exist yet.

The testbench runs pass in the CI bench check of every level (snoop and
update rates of 99, miss latency of 8 cycles), and ``make model`` passes the
protocol model with each of its variants failing on the expected property
(doc/model_check.rst). The flow runs named in the table have run records in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one free eviction-buffer entry, fills to full sets on both banks
       pass R in consecutive cycles. The second finds no entry in C, so its
       victim is lost or the fill must be undone after the next operation
       has bypassed from it.
     - high
     - Every resource is reserved when an operation leaves its bank queue,
       counting the operations in R, D and C, and nothing stalls after the
       read.
     - evict_full run, slice pipeline model
   * - DR-2
     - Misses on alternating banks reach C one per cycle. A one-cycle drop of
       ``fab_snp_rsp_ready`` fills every register on the path and the fifth
       response is lost. Two slices finishing together, or a forward meeting
       a full tracker, fail the same way.
     - high
     - Each slice has a response FIFO and a forward FIFO of at least four
       entries, with slots reserved at issue.
     - backpressure run, slice pipeline model
   * - DR-3
     - A snoop that hits victim V in the eviction buffer is forwarded. If its
       answer frees V's entry, the next snoop to V is answered invalid while
       the chiplet may hold V, and V's acknowledgement frees the entry again.
     - high
     - Only the message that made an entry carries its index, and only its
       answer frees the entry.
     - double_free run, protocol model, slice pipeline model
   * - DR-4
     - A proxy reset in mid-traffic loses the transmit credits, lets the link
       layer overrun the receive queue with credits from before the reset,
       and loses credit pulses sent while the link layer is still down.
     - high
     - Credits are counted and returned only while ``lnk_proxy_up`` and
       ``lnk_link_up`` are both high, and both sides clear their credits and
       queued messages when either falls.
     - reset run
   * - DR-5
     - After power-up the tracker's macros hold random data. A stale answer
       for free entry 37 produces a response with random identifiers and a
       completion that frees a live eviction-buffer entry.
     - high
     - The tracker checks the free map and the stored kind, and drops a
       failing message with its credit returned, a sticky error and a count.
     - stray run, protocol model (an answer for a free entry is an error)
   * - DR-6
     - From random flop contents, the eviction buffer's valid bits sit behind
       a clock gate that opens only on allocate or free. They keep random
       values through reset, and the first fill that needs a victim waits
       forever.
     - high
     - The clock-gate wrapper ORs the reset into the enable.
     - reset run, four-state Icarus simulation after reset (``make xcheck``,
       runs/xcheck.rst), sign-off gate-level bench on the routed partitions
       and on the routed top (22 of 22 runs from random starts,
       runs/cxp_top_rebuild.rst)
   * - DR-7
     - With one forward bus and one response bus per slice, about 580 wires
       cross the middle of the 11.9 um spine against about 540 usable tracks,
       and the spine cannot be wider than the 12 um channel limit.
     - high
     - The four forward buses are merged into one bus with request and grant,
       and the east responses are merged before they cross. The middle cut
       then carries 279 wires.
     - global route of cxp_top with the spine's usage per layer
       (runs/cxp_top_spine.rst: 320 nets cross the middle cut on 740
       tracks, overflow 162 after the placement blockage at the facing
       forward pins, 0 with the route adjustment of 15%), floorplan check by
       ``make check-floorplan`` in CI
   * - DR-8
     - Counted to the response valid, a miss on the odd bank slot took 10
       cycles to its transfer, and the one register that the plan allowed
       would have made 11.
     - medium
     - Latency is counted from request transfer to response transfer, and
       the separate slice output register is removed. A miss takes 7 cycles,
       or 8 on the odd slot.
     - latency run
   * - DR-9
     - The bypass, 8-way compare and 48-entry match estimate about 1,250 ps
       in RVT and 890 ps in LVT at SS against 1041.6 ps, plus about 70 ps
       each way to a distant buffer. Not shown failing.
     - medium
     - The eviction buffer is placed next to the compare unit at
       mid-height between the two banks, and the compare logic is built on
       an LVT base. The RTL also moves the bypass into D.
     - placement of cxp_slice at SS (runs/slice-place.rst: +0.16 ps with
       ideal clocks, worst register path through the buffer match +41 ps)
   * - DR-10
     - After a proxy reset the shadow tags are empty while the chiplet still
       holds lines, so snoops to those lines are answered invalid.
     - high
     - Fabric requests are accepted only while the link is active, the
       chiplet drops its lines before it raises ``lnk_link_up``, and
       ``lnk_link_up`` may fall after ``lnk_proxy_up`` falls without an
       error. The protocol model also showed that ``lnk_proxy_up`` must rise
       only after ``lnk_link_up`` has been sampled low since the reset, and
       the tracker now waits for that.
     - reset run, latency run (link held up through a reset), protocol model
       variants no_chiplet_drop, no_active_accept and no_link_down_wait
   * - DR-11
     - The acknowledgement of a back-invalidate frees the eviction-buffer
       entry while the chiplet's dirty write-back of the line has not reached
       the home agent, so a snoop in between is answered invalid.
     - high
     - The chiplet acknowledges only after the home agent has accepted the
       write-back, and that acceptance never waits for ``fab_fill``.
     - protocol model variant no_write_back_wait
   * - DR-12
     - A back-invalidate overtakes the fill data on its way to the chiplet.
       The chiplet acknowledges, the entry is freed, and the data then
       arrives and leaves a line that no tag tracks.
     - high
     - A back-invalidate that meets outstanding fill data is acknowledged
       only after the data has arrived and been dropped.
     - protocol model variant no_fill_data_wait
   * - DR-13
     - With the eviction buffer full, fills wait and ``fab_fill_ready`` is
       low. The acknowledgement that would free an entry waits in link order
       behind a snoop answer, and the home agent holds
       ``fab_snp_rsp_ready`` low until its fill is accepted, so nothing
       moves.
     - high
     - Home agents accept snoop responses without waiting for ``fab_fill`` or
       ``fab_snp_req`` to progress.
     - protocol model variant no_free_response, backpressure run
   * - DR-14
     - A snoop and a fill to one bank of one slice reach the heads of their
       queues in the same cycle, and nothing decides which the bank queue
       takes first.
     - high
     - Each bank queue accepts both in one cycle, and ``upd_older`` from the
       top gives their order. Refusing to send both would cap each stream at
       93.75%.
     - same_bank run, workload run, slice pipeline model
   * - DR-15
     - A duplicate link answer in the cycle after the first passes the
       free-entry check, because the entry is freed only in the next cycle,
       and frees its eviction-buffer entry a second time.
     - high
     - The tracker counts an entry as answered from the cycle of the check,
       by comparing each answer with the entry accepted in the cycle before.
     - stray run, slice pipeline model
