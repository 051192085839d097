Chaldene-CXP design review
==========================

1 Findings
----------

The design was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the fix is
part of the design specification or the interface specification. A finding
is of high severity when the design could lose coherence, lose a response or
stop, and of medium severity when a budget had no margin. Findings DR-10 to
DR-15 are later cases on the link and the slice queues. DR-16 and BQ-1 to
BQ-3 come from the review of the slice's back-invalidate queue, an RTL change
made after the freeze, which was read against the requirements, the plan and
the interface specification as built. No fault was shown there on link order
for one line, buffer-entry reuse, reset or throughput. CL-1 and CL-2 are
cases found in the routed design's cross-level timing and in the bench's
reset and bus timing. CL-3 and CL-4 come from a rebuild of release 1.0 in
another environment, whose top failed sign-off on hold, and CL-5 from flat
timing of the whole runs that followed. CL-6 and CL-7 come from the reset
runs of the testbench started from random power-up states, and CL-8 from
the check of the ECO rounds. CL-9 comes from the whole run of the release
1.1 candidate, CL-10 from tracing the closing stage's setup pass back to
the global-route step, CL-11 from the flat check of the whole run of
bab8c61, CL-12 from the closing stages of the whole runs of 5c64c3f
and bb558ae, CL-13 from the release runs of sign-off on the whole run
of ffb7128, and CL-14 from a case worked through the reset pipeline against
interface section 4.3. TC-1 to TC-6 come from working concrete cases
through the top's new clock structure (plan section 13.1) on a placed and
clock-treed trial database.

The table below lists every finding with the testbench run, model or flow run
that covers it. Testbench runs are the runs of the top-level testbench
(``+test=NAME``), and model variants are the expected failures of
``make model``, each of which turns one rule off. 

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
       the tracker now waits for that, counting from the last edge that
       samples ``rst_n`` low (CL-14).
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
   * - DR-16
     - The slice had no back-invalidate queue, and every fill reserved a
       forward FIFO slot. With the tracker busy, forwarded snoops fill the
       forward FIFO, and a fill whose set is full waits at issue behind them,
       holding up its bank queue and ``fab_fill_ready``.
     - medium
     - A back-invalidate queue of four entries beside the forward FIFO. Fill
       kinds alone reserve its slots, and both queues share the forward port.
       A back-invalidate and a forwarded snoop to one line may then reach the
       link in either order, which is safe because only the message that made
       a buffer entry carries its index and frees it.
     - queues_full and queues_reset runs, slice pipeline model
       variants no_biq_reserve and no_queue_reset, protocol model order
       covers (variant fixed_send_order)
   * - BQ-1
     - The link withholds transmit credits, and forwarded snoop hits fill the
       tracker's transmit queue and then slice 0's forward FIFO. A fill that
       hits the tags needs no forward slot, but cannot issue while the
       reservation still counts one for it, so the fills behind it wait until
       ``fab_fill_ready`` falls.
     - medium
     - Snoops alone reserve forward FIFO slots, and fills alone reserve
       back-invalidate queue slots.
     - fill_pass run (16 non-evicting fills to slice 0 with
       ``fab_fill_ready`` held high; fails on the RTL before the queue and
       on a copy where fills reserve a forward slot, ``make bench-faults``). The pipeline model has no property
       that a fill waiting for a forward slot breaks, so it has no variant.
   * - BQ-3
     - A queue of buffer indices alone must drive ``fwd_addr`` through a
       48-way select from the eviction buffer, about 85 um from the pin
       edge, which the slice's 30% share of the period for an output does
       not allow.
     - medium
     - Each queue entry holds the victim's line address with its buffer
       index, and the forward port is driven from the queue heads through
       one 2:1 select.
     - victims run comparing every back-invalidate address on the link with
       the case file's victims (fails on a copy with a wrong address,
       ``make bench-faults``), sign-off output setup on ``fwd_addr``
       (runs/slice-back-inv-queue.rst, runs/signoff-closure.rst)
   * - BQ-2
     - With a fixed priority at the shared forward port one queue starves.
       Back-invalidates first (case A): fills to full sets on one bank put a
       new victim at the queue head every other cycle, the tracker grants a
       slice at most every other cycle, and a forwarded snoop on the other
       bank waits as long as the stream lasts. Snoops first (case B): with
       FORWARD_ALL set, snoops on one bank keep the forward FIFO busy,
       victims never leave, and fills to the slice stop once the buffer is
       full.
     - high
     - When both queues hold a message, the port serves the queue that was
       not served at the slice's last grant, from a preference register that
       only the grant changes.
     - turns_victims run (case A) and turns_snoops run (case B, FORWARD_ALL)
       with a 32-cycle link round trip and bounds on snoop response and fill
       acceptance time (each fails on a copy with a fixed priority,
       ``make bench-faults``), slice pipeline model variants
       no_snoop_turn (case A) and no_back_inv_turn (case B)
   * - CL-1
     - The partitions gave their outputs toward the spine a hold budget of 0
       against the mean clock edge, while the top's capture registers are
       clocked up to 36.3 ps after the partitions' port registers at FF.
       The top's repair, timing the partitions from their views, read the
       slice response outputs as met, and flat timing missed hold by 5.6 ps
       at FF at 21 endpoints.
     - medium
     - Partition outputs toward the spine hold 40 ps past the mean clock
       edge (``set_output_delay -min -40.0`` in the slice and tracker SDCs
       of both modes, plan section 7.4), so the partition's own repair
       covers the crossing.
     - ``make flat-sta STAGE=6_final`` and ``make clock-report
       STAGE=6_final`` in the whole sign-off run (runs/signoff-closure.rst)
   * - CL-2
     - The bench allowed up to 5 edges for a reset to show at the ports and
       up to 4 AHB wait states, which the interface specification did not
       state, so a reset one edge late or a slave with a wait state passed.
     - medium
     - The interface specification gives the reset's arrival at the ports
       edge by edge (readys after edge 4, fabric and link outputs after
       edge 5, AHB from edge 3) and zero AHB wait states, each derived from
       the registers on the way, and the bench holds exactly these figures.
     - reset and ahb runs; ``make bench-faults`` shows them failing on a copy
       with the fabric ready one edge late, the AHB reset one edge late and
       one AHB wait state
   * - CL-3
     - The top's closing stage judged hold with ``repair_timing``, which
       times on its own estimates once it starts, and its sessions read the
       SDC before the SPEF with both corners loaded. In a rebuild it read a
       13.5 ps hold miss as met without an edit, and sign-off failed the top
       at -10.3 ps. The same sessions read the top's inputs 8.3 ps and the
       slice's outputs 4.4 ps worse than sign-off.
     - high
     - The closing stage and every ECO round are timed in one session a mode
       and corner, on sign-off's extraction with the SDC read after the
       SPEF. Hold passes add delay cells from that timing, route, extract
       and time again, and the stage fails with the endpoints while a miss
       is left (``scripts/eco_close.sh``).
     - sessions against sign-off on the closed tops, the stage on the
       routed top of release 1.0 (runs/eco-stage-timing.rst); the whole
       run of 83afaed, where sign-off read the stage's own slacks (setup
       +8.1 ps, hold +4.8 ps) (runs/signoff-83afaed.rst); the whole run of
       47ad5f1, where the stage's sessions on the closed 960 MHz top read
       the same setup (+8.5 ps) and hold (+12.5 ps) as sign-off
       (runs/signoff-47ad5f1.rst)
   * - CL-4
     - The worst hold endpoint of the top in every whole run was a shift hop
       from ``u_reset.tracker_reset`` to ``u_ahb.local_increment[0]/SI``
       across 108 ps of clock skew, whose launch leaf driver was moved
       90 um by the closing stage after routing.
     - medium
     - Leaf drivers are placed at their registers in the clock tree step,
       so nothing in the tree moves after routing, and each chain visits
       its leaves in descending order of arrival. The east tap's registers
       still come out about 40 ps earlier once routed than the clock tree
       step estimates, so a hop can remain, and the closing stage mends it.
     - trial from the release's placement (clock pin slew 68.3 to 36.7 ps
       at TT, hop -6.2 to -5.2 ps at FF before closing); in the whole run
       of 83afaed the hop was not among the top's endpoints under 5 ps of
       hold and no hold pass was needed (runs/signoff-83afaed.rst), nor in
       the run of 47ad5f1, whose hold pass took four scan inputs under 5 ps
       and none of them on this hop (runs/signoff-47ad5f1.rst)
   * - CL-5
     - The partitions' Liberty views carry one arc for each output, the
       latest clock-to-output at their corner, because
       ``write_timing_model`` keeps no earliest arc. The fast slice view
       gives 322.7 ps from ``clk`` to ``rsp_txn[8]``, where the slice's
       earliest path at FF takes 226.0 ps. The top's timing and sign-off,
       which read the views, passed hold into the top's response buffers,
       and flat timing missed it by 2.7 ps at FF (4.7 ps in shift mode).
       The views are written one corner a session, so the gap is not the
       slow corner's delay: the fast view's table for the port runs from
       341 to 447 ps and the slow view's from 581 to 812 ps, and the routed
       slice timed with FF alone gives 356.5 ps latest and 226.0 ps
       earliest.
     - medium
     - The top's closing stage also times hold flat at FF in both modes,
       with the partitions' netlists and SPEFs in place of their views
       (``eco/common/flat_timing.tcl``), mends the top's endpoints from it
       with delay cells and fails while a flat miss is left.
     - trial on the closed top of 83afaed (one pass of 98 delay cells, flat
       hold -2.7 and -4.7 ps to +3.8 ps, setup +8.5 ps); the whole run of
       47ad5f1, where the same pass gave the same figures and the 1.0 GHz
       top's stage met with flat hold +2.8 ps (runs/signoff-47ad5f1.rst)
   * - CL-6
     - The testbench's ``bring_up`` waited for ``lnk_proxy_up`` from the
       first falling edge after ``rst_n`` rose, but the interface defines
       the port as 0 only after edge 5. From a start in which the port
       powers up at 1, the testbench raised ``lnk_link_up`` during the
       initialization walk and timed out (``link not up with 16 receive
       credits and ready 29 cycles after lnk_link_up``). The first reset's
       checks were also skipped up to edge 5 as a whole.
     - medium
     - The testbench reads every output only from the edge after which
       the interface defines it and checks it from that edge, at power-up
       too: the readys from edge 5 and the other reset outputs from edge 6
       of the first reset, ``lnk_proxy_up`` from edge 5 of the latest
       reset, and the AHB-Lite port from edge 4. Four bench faults show
       the new checks failing (``tests/cases/bench_faults.py``).
     - ``make reset-sweep`` (runs ``reset`` and ``queues_reset`` from 1000
       random starts and all ones, on RTL and on the final netlists of
       both revisions): 31 of 1001 starts failed at each revision with the
       testbench of release 1.0.1, none with the new one
       (runs/reset-sweep.rst)
   * - CL-7
     - The simulation checks of the slice units armed on any cycle of
       their reset, which the random power-up state of the reset pipeline
       can give before ``rst_n`` arrives, and the request unit's credit
       checks were not armed at all. They then met registers that no reset
       had reached (evict buffer lines 167 and 168, request unit lines 398
       to 400).
     - medium
     - Every unit's checks arm only once the unit's reset input has been
       asserted for the minimum 4 cycles, and the request unit also checks
       that every later reset reaching it lasts that long. The interface
       (section 8) states that nothing holds before the first such reset.
       The edit is under the synthesis guard, and every level's
       synthesized netlist is byte-equal to release 1.0.1's.
     - ``make reset-sweep SWEEP=rtl``: 590 of 1001 starts failed on these
       checks with the RTL of release 1.0.1, none with the new RTL
       (runs/reset-sweep.rst)
   * - CL-8
     - The ECO target check compared standard cells only, so a round that
       moved or flipped an SRAM macro or a partition copy would have
       passed it.
     - low
     - The check holds every macro and partition instance to its master,
       status, location and orientation in the start database, in every
       round and hold pass of both revisions and in the 960 MHz closing
       stage, and fails naming the instance.
     - ``tests/test_eco_targets.py`` in CI (a moved slice macro and a
       flipped slice copy fail), and the rounds of the whole run
       (runs/reset-sweep.rst)
   * - TC-1
     - The port taps sit 16 to 26 ps ahead of the mean at FF, where an
       input's hold needs about 40 ps, so every fabric input keeps two or
       three delay cells. The path from ``fab_snp_req_data[56]`` to
       ``u_request.g_snoop_slot[0].stored[49]`` has -1.5 ps of hold at FF
       without its cell (``hold2123``). With 8 ps margins the trial counted
       343 hold cells at the clock step, above the target of 300.
     - low
     - None within the 5% window. The hold cell target stays pending
       (``targets.holdcells.cxp_top`` in ``signoff/pending``), and plan
       section 13.1 derives the count.
     - ``make check-targets`` in the whole run of release 1.1
       (runs/recovery-1.1.rst)
   * - TC-2
     - Registers on port paths fall outside the clock report's window of
       52.08 ps at SS: the four ``u_ahb.ahb_hrdata`` registers at +57.3 ps,
       and ``u_request.upd_addr[19]``, which drives ``scan_out[38]``, at
       -54.2 ps.
     - medium
     - The clock step estimates the clock wires with the fitted model (the
       M5 estimate had put the east tap 58 ps late), the port taps aim
       50 ps ahead of the core taps instead of 70, and the partition taps
       are balanced within 4.4 ps (CL-9).
     - sign-off's clock check of the 960 MHz top of commit 8b1086b on the
       partitions of release 1.0.2 (runs/recovery-1.1.rst section 5); the
       1.0 GHz top and the whole run of 8b1086b are not run
   * - TC-3
     - The port register rule put the ``fab_snp_rsp`` output register on a
       port tap (-44.0 to -49.2 ps at SS), so the response stream was
       captured early. At 1.0 GHz 18 endpoints on port taps fail setup,
       among them ``u_tracker/ans_valid`` to
       ``u_response.u_output_buffer.out_data[25]`` at -21.6 ps and
       ``fab_snp_req_valid`` to the enable of a snoop slot's clock gate at
       -1.1 ps.
     - medium
     - A register that drives an output port stays on a core tap
       (``cxp_top_clock_trunk.tcl``).
     - sign-off setup of ``cxp_top_1ghz`` in the whole run of release 1.1
   * - TC-4
     - With the registers in two groups, the SDC's reference register
       (``u_request.snoop_waits_snoop[2]``) lies 22 ps from the mean and
       1.1 ps from being replaced by a port register. Such a flip moves
       every input's hold by 30 ps at FF.
     - medium
     - Plan section 13.1 states the hazard. The closing stage times the
       routed top with the SDC as sign-off reads it, so the reference that
       sign-off picks is the one mended.
     - the closing stage's timing and sign-off hold at FF in the whole run
       of release 1.1
   * - TC-5
     - The clock step's flat pass covers only paths that start in a
       partition, and a flat session measures port budgets from the mean of
       every register of the die. 17 link inputs into the tracker read down
       to -11.7 ps flat at FF, against +8.3 ps from the views.
     - medium
     - Plan section 13.1 states both references. The closing stage keeps
       its flat sessions over every path and mends the top's endpoints.
     - ``make flat-sta`` and the closing stage in the whole run of release
       1.1
   * - TC-6
     - Global route repaired register paths with a hold margin of 13 ps,
       while the margin table's own rule asks for the 11.7 ps difference
       plus the reserve.
     - low
     - Global route repairs register paths with 15 ps and then the data
       inputs alone with 11 ps (``cxp_top_groute_pre.tcl``,
       ``cxp_top_groute_post.tcl``).
     - the margin table of plan section 13.1, and the timer correlation
       (runs/top-timer-correlation.rst)
   * - CL-9
     - The partition taps were balanced in one step with a count of buffers
       from 18 ps a buffer, while a buffer ahead of a tap gave about 28 ps.
       The east column and the tracker overshot the west column by 30 and
       53 ps at SS. With the port taps the top's mean fell, and in the whole
       run of 2972a17 the tracker's port registers lay 83.1 ps after it
       (window 52.1 ps) and flat setup missed by 19.5 ps.
     - medium
     - The taps are balanced one buffer a pass until each is less than half
       a buffer short (``cxp_top_cts_post.tcl``), within 4.4 ps on the same
       placement.
     - the clock step's balance line and sign-off's clock check of the top
       of commit 8b1086b (runs/recovery-1.1.rst sections 4 and 5)
   * - CL-10
     - The global-route step timed the top's clock from its global routes,
       14 to 49 ps later at FF than the routed top, and with most of it on
       the east register groups its pass for the data inputs put three or
       four buffers on each AHB address path. The AHB read-data registers
       then came 47.0 ps short of setup at SS after routing. With the fitted
       model on the tree's inner nets the estimate is within -16 to +4 ps,
       but its worst differences near the hold margin (15.3 ps on register
       paths, 28.6 ps on scan hops) ask for 18 ps at global route by the
       margin rule, where the flow keeps 15 ps.
     - medium
     - Global route takes the fitted model on the inner clock nets
       (``cxp_top_groute_pre.tcl``, ``cxp_top_clock_model.tcl``). The
       register margin stays at 15 ps; raising it would buffer about 1,500
       endpoints between 15 and 23 ps, and the closing stage mends what it
       leaves. Open: the closing stage still makes a hold pass.
     - the global-route trials and the correlation of both estimates
       (runs/recovery-1.1.rst section 6), and the closing stage of the whole
       run of release 1.1
   * - CL-11
     - A flat session counts the port budgets from the mean clock arrival
       of every register of the die, which the port taps left about 20 ps
       after the top's own mean. The enables of the snoop and fill slots'
       clock gates, on the port taps, had 24 to 28 ps of setup at SS in the
       top's own timing and -10.4 to -2.0 ps flat, and the whole run of
       bab8c61 failed its flat check in both revisions (-9.8 and -4.9 ps).
       The closing stage timed flat only at FF. In the same run the
       tracker's ``lnk_link_up`` path read +0.3 ps of hold flat at FF,
       inside the tracker, where the closing stage did not mend.
     - medium
     - The closing stages time flat at SS too and give flat setup misses
       Vt swaps until the top's own slack covers them, and delay a flat
       hold miss inside a partition at the partition's input pin when its
       path comes from the top (commit 5c64c3f).
     - the closing stage of 5c64c3f on the routed top of bab8c61's
       validation (runs/recovery-1.1.rst section 9.3: flat setup +3.0 ps,
       flat hold +3.8 ps functional and +1.8 ps shift), and the whole run
       of 5c64c3f, whose 960 MHz flat check passed and whose 1.0 GHz
       closing stage stopped 0.9 ps short of flat setup (open:
       runs/recovery-1.1.rst section 12)
   * - CL-12
     - The closing stage's flat setup swaps followed the worst path to each
       endpoint in the top's own timing, which for the fill slots' clock
       gates started at another register than the flat miss (from
       ``fab_fill_valid``), so the 1.0 GHz stage of the whole run of
       5c64c3f found no swap and stopped 0.9 ps short. The stage also
       stopped at zero: flat hold at FF stayed at +1.8 ps on the shift
       mode's scan enables, under the +3.0 ps that the specification asks.
       Once a clock gate was swapped, the project's simulation models had
       none for ICGx1 in SLVT, and the scan trace of the whole run of
       bb558ae could not build.
     - medium
     - Flat timing names each setup miss's start, the swaps follow that
       path and take an enable's clock gate to SLVT last, and a flat hold
       under +3.0 ps at a pin that the top can delay is a miss of the
       stage (commit bb558ae); the clock gate has a model in every Vt
       (commit ffb7128).
     - the closing stage of bb558ae on the 1.0 GHz top where 5c64c3f
       stopped (runs/recovery-1.1.rst section 13.2), tests/test_eco_timing.py,
       the whole run of bb558ae (section 14) and the whole run of ffb7128
   * - CL-13
     - The 1.0 GHz closing stage of the whole run of ffb7128 took the clock
       gates of snoop slots 1 to 3 and fill slot 3 to SLVT for flat setup
       at SS. The 1.0 GHz revision keeps the 960 MHz top's clock tree, and
       sign-off's ``frozen`` check of ``cxp_top_1ghz`` failed on the four
       clock gates (``clock_tree: 4 changes``). The project's own checks
       passed, since none of them compares the revision's clock tree with
       the 960 MHz top's.
     - high
     - Fixed. Commit 2b4264a keeps the clock gate swap to the 960 MHz
       stage (``ECO_CLOCK_GATE_SWAP``), so the 1.0 GHz stage stops on such
       a miss rather than break the frozen tree. Commit 5977f72 times
       every database of the revision flat, and its round 2 sizes the
       cells on round 1's flat setup miss paths (``eco_flat_setup_sizing``),
       within the frozen rules (sizes only; registers and clock gates keep
       their masters). On round 1 of the whole run of ffb7128, round 2
       resized 15 cells and the closing stage met without a pass.
     - ``signoff run --release`` of ``cxp_top_1ghz`` on the build of the
       whole run of ffb7128 (runs/recovery-1.1.rst section 15.3) for the
       fault; the validation of 5977f72 with sign-off's ``frozen`` check
       (section 16.2) and the whole run of 5977f72 (section 17) for the
       fix
   * - CL-14
     - The link is active and idle, ``rst_n`` is low for 4 edges (R-4 to
       R-1, R the first edge that samples it high), and ``lnk_link_up`` is
       low at R-1 alone, or through the reset up to R-1, R, R+1 or R+2, or
       at R+2 alone, and high otherwise. ``lnk_proxy_up`` never rises, so
       the fabric readys stay low, until ``lnk_link_up`` falls again. The
       tracker loaded its low-sample register with ``~lnk_link_up`` while
       its own reset was high, and that reset comes through the
       synchronizer and the pipeline, so the sample at R+3 overwrote every
       earlier one. A chiplet reset with the proxy, or one that lowers
       ``lnk_link_up`` for a cycle on seeing ``lnk_proxy_up`` low, meets it.
     - high
     - Fixed. Commit 7bbc6ad keeps the last four samples of
       ``lnk_link_up`` in a register without reset and loads the
       low-sample register with every sample from R-1 to R+3 (from R-3 in
       test mode, whose pipeline is two edges shorter). Interface section
       4.3 counts the rule from the last edge at which ``rst_n`` is sampled
       low and asks the chiplet to keep ``lnk_link_up`` low through it.
     - link_reset run (joined to the reset run), which fails on the RTL
       before the fix in each case above and passes after it, and the whole
       runs of 7bbc6ad and of 6c423c1 finished at 9121ea7
       (runs/link-bringup-1.2.rst)
