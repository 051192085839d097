// ---------------------------------------------------------------------------
// cxp_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cxp_tb;
  import cxp_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         fab_snp_req_valid;
  logic         fab_snp_req_ready;
  logic [95:0]  fab_snp_req_data;
  logic         fab_fill_valid;
  logic         fab_fill_ready;
  logic [63:0]  fab_fill_data;
  logic         fab_snp_rsp_valid;
  logic         fab_snp_rsp_ready;
  logic [63:0]  fab_snp_rsp_data;
  logic         lnk_tx_valid;
  logic [127:0] lnk_tx_data;
  logic         lnk_tx_credit;
  logic         lnk_rx_valid;
  logic [127:0] lnk_rx_data;
  logic         lnk_rx_credit;
  logic         lnk_proxy_up;
  logic         lnk_link_up;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  // The proxy is the only slave, so the bus ready is its own, except in the
  // cycles in which the bench plays another slave's wait state.
  logic         bus_stall;
  assign ahb_hready = ahb_hreadyout && !bus_stall;

  cxp_top dut (.*);

  // -------------------------------------------------------------------------
  // Limits
  // -------------------------------------------------------------------------

  // Edges counted from the first that samples rst_n low: two synchronizer
  // flops, the AHB block, two pipeline registers, then the registers they reset
  localparam int AHB_EDGE    = 3;
  localparam int READY_EDGE  = 4;     // fabric ready registers, one edge ahead of the queues
  localparam int RESET_EDGE  = 5;
  localparam int LINK_LAG    = 2;     // edges after the link falls before the ports must show it
  localparam int RX_CREDITS  = 16;
  localparam int INIT_CYCLES = 256;
  localparam int FREE_BOUND  = 16;    // cycles from an answer's credit to its entry being freed
  localparam int FA_AFTER    = 8;     // snoops accepted this soon after a CTRL write may see the old value

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------

  string       test;
  int          seed;
  real         period_ns;
  longint      cycle;
  longint      max_cycles;
  int          errors;
  int          max_errors;
  bit          trace;
  string       case_dir;
  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [39:0] random_line();
    return {8'(random32()), random32()};
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("run %s stopped after %0d mismatches", test, errors);
      $finish;
    end
  endtask

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  Shadow        shadow;
  Snoop         snoops[int];
  Snoop         candidates[$];
  bit           discarded[int];
  int           next_txn;

  // Tracker entries as seen on the link
  bit           out_valid[256];
  int           out_type[256];
  logic [39:0]  out_line[256];
  bit           out_inv[256];
  EvictionEntry out_entry[256];
  Snoop         out_snoop[256];

  // Chiplet and link layer
  Answer        answers[$];
  EvictionEntry consumed[$];
  int           answered_pool[logic [42:0]];
  logic [1:0]   chip_state[logic [39:0]];
  bit           active;
  bit           was_active;
  int           inactive_run;
  bit           link_fatal;
  int           rx_credits;
  int           rx_pulses;
  int           tx_held;
  int           tx_to_give;
  longint       tx_grant_from;
  int           tx_grant;
  int           tx_return_min;
  int           tx_return_max;
  longint       tx_returns[$];
  int           rtt_min;
  int           rtt_max;
  bit           hold_eb;
  bit           hold_all;
  bit           eb_release[logic [39:0]];
  logic [39:0]  eb_order[$];
  int           duplicate_next;
  longint       tx_seen;
  longint       last_tx;

  // Reset
  int           rst_low_run;
  longint       reset_start;
  longint       release_edge;
  longint       ahb_ok_edge;
  int           resets;
  longint       reset_edge;        // edge number within the latest reset, 1 for the first low sample
  longint       power_start;
  longint       power_edge;        // edge number within the power-up reset, never restarted
  bit           lag;               // power-up: outputs undefined until the reset reaches them
  bit           ready_lag;         // the same for the fabric readys
  bit           ahb_lag;           // the same for the AHB-Lite response
  bit           was_proxy_up;
  bit           init_done;
  longint       accepted_since_reset;

  // Expected registers
  bit           fa_value;
  bit           fa_pending;
  longint       fa_changed;
  bit           rx_error;
  logic [7:0]   rx_error_entry;
  logic [31:0]  n_rx_errors;
  logic [31:0]  n_snoops;
  logic [31:0]  n_locals;
  logic [31:0]  n_forwards;
  logic [31:0]  n_fills;
  logic [31:0]  n_back_invs;

  // Fabric offers
  bit           snp_loaded;
  logic [95:0]  snp_data;
  int           snp_expect;
  bit           snp_from_case;
  bit           fill_loaded;
  logic [63:0]  fill_data;
  bit           fill_from_case;
  bit           fill_victim_valid;
  logic [39:0]  fill_victim;
  bit           rsp_hold_check;
  logic [63:0]  rsp_previous;
  int           rsp_ready_pct;
  longint       rsp_block_until;
  longint       fill_stall_run;    // cycles with requests offered and none taken

  // Directed requests from the runs; VICTIM_LINE picks the latest victim
  localparam logic [39:0] VICTIM_LINE = '1;
  logic [39:0]  direct_snoop_line[$];
  bit           direct_snoop_inv[$];
  logic [39:0]  direct_fill_line[$];
  int           direct_fill_kind[$];

  // Random traffic
  bit           gen_snoops;
  bit           gen_fills;
  int           gen_snoop_pct;
  int           gen_fill_pct;
  int           gen_hit_pct;
  int           gen_victim_pct;
  int           gen_inv_pct;
  int           gen_pool_target;
  logic [39:0]  gen_lines[$];
  logic [39:0]  pool[$];
  logic [39:0]  victims[$];

  // Measurement
  bit           window_on;
  longint       window_cycles;
  longint       window_snoops;
  longint       window_fills;
  bit           measure_latency;
  int           latency_max;
  int           latency_count;

  // Queue turns at the forward port
  bit           measure_turns;     // fill and response gaps
  bit           measure_forward;
  int           forward_latency_max;
  longint       last_fill_accept;
  longint       last_response;
  int           fill_gap_max;
  int           response_gap_max;
  int           snoop_first;       // same-line pairs, forwarded snoop on the link first
  int           back_inv_first;

  // Directed case player
  logic [127:0] case_ops[4096];
  int           case_index;
  bit           case_on;
  int           case_unaccepted;
  longint       case_last_accept;
  bit           case_ctrl_sent;
  AhbOp         case_ctrl_op;
  int           case_count;
  bit           case_victim_check;
  int           case_victims[logic [39:0]];   // victims of the case file not yet back-invalidated

  // AHB master
  AhbOp         ahb_queue[$];
  AhbOp         ahb_current;
  AhbOp         ahb_data_phase;
  bit           ahb_error_first;
  longint       ahb_presented;

  // -------------------------------------------------------------------------
  // Model helpers
  // -------------------------------------------------------------------------

  function automatic bit register_listed(logic [11:0] address);
    return address inside {REG_ID, REG_CTRL, REG_STATUS, REG_RX_ERRORS, REG_SNOOPS,
                           REG_LOCALS, REG_FORWARDS, REG_FILLS, REG_BACK_INVS};
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      REG_ID:        return ID_VALUE;
      REG_CTRL:      return {31'd0, fa_value};
      REG_STATUS:    return {16'd0, rx_error_entry, 4'd0, rx_error, link_fatal, active, init_done};
      REG_RX_ERRORS: return n_rx_errors;
      REG_SNOOPS:    return n_snoops;
      REG_LOCALS:    return n_locals;
      REG_FORWARDS:  return n_forwards;
      REG_FILLS:     return n_fills;
      REG_BACK_INVS: return n_back_invs;
      default:       return '0;
    endcase
  endfunction

  function automatic bit answer_held(Answer answer);
    if (answer.stray)
      return 0;
    if (hold_all)
      return 1;
    return hold_eb && out_entry[answer.tracker] != null && !eb_release.exists(out_entry[answer.tracker].line);
  endfunction

  function automatic bit quiescent();
    if (snp_loaded || fill_loaded || direct_snoop_line.size() != 0 || direct_fill_line.size() != 0)
      return 0;
    if (snoops.num() != 0 || ahb_current != null || ahb_data_phase != null || ahb_queue.size() != 0)
      return 0;
    if (!active || rx_credits != RX_CREDITS)
      return 0;
    foreach (answers[i])
      if (!answer_held(answers[i]))
        return 0;
    foreach (shadow.live[i]) begin
      if (shadow.live[i].victim && shadow.live[i].tracker < 0)
        return 0;
      if (shadow.live[i].answered && shadow.live[i].gone > cycle)
        return 0;
    end
    return 1;
  endfunction

  function automatic string pending_work();
    int unsent = 0;
    int held = 0;
    foreach (shadow.live[i])
      unsent += int'(shadow.live[i].victim && shadow.live[i].tracker < 0);
    foreach (answers[i])
      held += int'(answer_held(answers[i]));
    return $sformatf("%0d snoops unanswered, %0d victims without a back-invalidate, %0d answers, %0d held, %0d receive credits",
                     snoops.num(), unsent, answers.size(), held, rx_credits);
  endfunction

  function automatic void insert_candidate(Snoop request);
    int position = candidates.size();
    while (position > 0 && candidates[position - 1].accepted > request.accepted)
      position--;
    candidates.insert(position, request);
  endfunction

  function automatic void reset_model();
    foreach (snoops[txn])
      discarded[txn] = 1;
    snoops.delete();
    candidates.delete();
    shadow.clear();
    for (int e = 0; e < 256; e++) begin
      out_valid[e] = 0;
      out_entry[e] = null;
      out_snoop[e] = null;
    end
    answers.delete();
    consumed.delete();
    answered_pool.delete();
    chip_state.delete();
    pool.delete();
    victims.delete();
    fa_value = 0;
    fa_pending = 0;
    fa_changed = -1000;
    rx_error = 0;
    rx_error_entry = 0;
    n_rx_errors = 0;
    n_snoops = 0;
    n_locals = 0;
    n_forwards = 0;
    n_fills = 0;
    n_back_invs = 0;
    link_fatal = 0;
    init_done = 0;
    accepted_since_reset = 0;
  endfunction

  // The AHB block clears FORWARD_ALL at AHB_EDGE, which snoops not yet
  // compared may see.
  function automatic void reset_forward_all();
    if (!fa_value)
      return;
    foreach (snoops[txn])
      if (!snoops[txn].linked && snoops[txn].forward_all != FA_EITHER) begin
        snoops[txn].forward_all = FA_EITHER;
        if (!candidate_listed(snoops[txn]))
          insert_candidate(snoops[txn]);
      end
  endfunction

  // -------------------------------------------------------------------------
  // Reset and link state
  // -------------------------------------------------------------------------

  task automatic track_reset();
    if (!rst_n) begin
      rst_low_run++;
      if (rst_low_run == 1) begin
        if (trace)
          $display("%0d reset", cycle);
        reset_start = cycle;
        resets++;
        if (resets == 1)
          power_start = cycle;
      end
      ahb_ok_edge = NEVER;
    end else begin
      if (rst_low_run != 0) begin
        release_edge = cycle;
        ahb_ok_edge = cycle + 2;
      end
      rst_low_run = 0;
    end
    reset_edge = cycle - reset_start + 1;

    // Power-up: an output is judged from the edge after the one at which the
    // table of reset values defines it, whatever resets follow
    power_edge = resets == 0 ? 0 : cycle - power_start + 1;
    lag = power_edge <= RESET_EDGE;
    ready_lag = power_edge <= READY_EDGE;
    ahb_lag = power_edge <= AHB_EDGE;
  endtask

  task automatic track_link();
    active = lnk_proxy_up && lnk_link_up && !lag;

    if (active && !was_active) begin
      rx_credits = 0;
      rx_pulses = 0;
      tx_held = 0;
      tx_to_give = tx_grant;
      tx_grant_from = cycle + 2;
      tx_returns.delete();
      consumed.delete();
    end

    if (!active && was_active) begin
      if (lnk_proxy_up && !lag) begin
        link_fatal = 1;
        foreach (snoops[txn])
          snoops[txn].optional = 1;
        answers.delete();
      end
      rx_credits = 0;
      tx_held = 0;
      tx_to_give = 0;
      tx_returns.delete();
    end

    inactive_run = active ? 0 : inactive_run + 1;
    was_active = active;
  endtask

  // Outputs defined at every edge
  task automatic check_levels();
    bit held = !rst_n || (cycle - release_edge) < INIT_CYCLES;

    // Reset at the ports: readys low from the edge after READY_EDGE, the
    // other outputs from the edge after RESET_EDGE, until the walk has ended
    if (!ready_lag && held && reset_edge > READY_EDGE && (fab_snp_req_ready || fab_fill_ready))
      fail($sformatf("fabric ready high at edge %0d of a reset (low after edge %0d)", reset_edge, READY_EDGE));
    if (!lag && held && reset_edge > RESET_EDGE &&
        (lnk_proxy_up || fab_snp_rsp_valid || lnk_tx_valid || lnk_rx_credit))
      fail($sformatf("output not reset at edge %0d of a reset (proxy_up %b rsp_valid %b tx_valid %b rx_credit %b)",
                     reset_edge, lnk_proxy_up, fab_snp_rsp_valid, lnk_tx_valid, lnk_rx_credit));

    if (!lag) begin
      if (was_proxy_up && !lnk_proxy_up && reset_edge != RESET_EDGE + 1)
        fail($sformatf("lnk_proxy_up fell at edge %0d of a reset (after edge %0d expected)", reset_edge, RESET_EDGE));

      if (fab_snp_req_ready && inactive_run > LINK_LAG)
        fail("fab_snp_req_ready high while the link is not active");
      if (fab_fill_ready && inactive_run > LINK_LAG)
        fail("fab_fill_ready high while the link is not active");
      if (fab_snp_rsp_valid && accepted_since_reset == 0 && reset_edge > RESET_EDGE)
        fail("fab_snp_rsp_valid with no snoop accepted since reset");
      if (rsp_hold_check && reset_edge != RESET_EDGE + 1 &&
          (!fab_snp_rsp_valid || fab_snp_rsp_data != rsp_previous))
        fail("snoop response changed while valid and not ready");
    end
    rsp_hold_check = fab_snp_rsp_valid && !fab_snp_rsp_ready && !lag;
    rsp_previous = fab_snp_rsp_data;

    if (lnk_proxy_up && !was_proxy_up)
      init_done = 1;
    was_proxy_up = lnk_proxy_up;
  endtask

  // -------------------------------------------------------------------------
  // Fabric transfers
  // -------------------------------------------------------------------------

  task automatic take_fill();
    logic [39:0]  line;
    int           kind;
    int           way;
    EvictionEntry victim;

    if (!(fab_fill_valid && fab_fill_ready))
      return;
    fill_loaded = 0;
    if (fill_from_case) begin
      case_unaccepted--;
      case_last_accept = cycle;
    end
    if (measure_turns && int'(cycle - last_fill_accept) > fill_gap_max)
      fill_gap_max = int'(cycle - last_fill_accept);
    last_fill_accept = cycle;

    // Requests taken within a reset are cleared by it
    if (reset_edge <= RESET_EDGE || link_fatal)
      return;

    line = fab_fill_data[39:0];
    kind = int'(fab_fill_data[41:40]);
    if (trace)
      $display("%0d fill %h kind %0d", cycle, line, kind);
    n_fills++;
    if (window_on)
      window_fills++;
    victim = shadow.fill(line, kind, way);

    case (kind)
      FILL_SHARED:    chip_state[line] = 1;
      FILL_EXCLUSIVE: chip_state[line] = 2'd2 + 2'(below(2));
      FILL_EVICT:     chip_state.delete(line);
      default:        if (chip_state.exists(line) && chip_state[line] > 1) chip_state[line] = 1;
    endcase
    if (kind <= FILL_EXCLUSIVE && pool.size() < 4096)
      pool.push_back(line);
    if (victim != null) begin
      victims.push_back(victim.line);
      if (victims.size() > 64)
        void'(victims.pop_front());
    end

    if (fill_from_case) begin
      if (case_victim_check && fill_victim_valid)
        case_victims[fill_victim]++;
      if (fill_victim_valid != (victim != null) || (victim != null && victim.line != fill_victim))
        fail($sformatf("case %0d: fill %h victim %s, generated case expects %s", case_index, line,
                       victim == null ? "none" : $sformatf("%h", victim.line),
                       fill_victim_valid ? $sformatf("%h", fill_victim) : "none"));
    end
  endtask

  task automatic take_snoop();
    Snoop request;

    if (!(fab_snp_req_valid && fab_snp_req_ready))
      return;
    snp_loaded = 0;
    if (snp_from_case) begin
      case_unaccepted--;
      case_last_accept = cycle;
    end
    if (reset_edge <= RESET_EDGE) begin
      discarded[int'(fab_snp_req_data[71:48])] = 1;
      return;
    end

    request = new;
    request.txn = int'(fab_snp_req_data[71:48]);
    request.src = fab_snp_req_data[83:72];
    request.line = fab_snp_req_data[39:0];
    request.inv = fab_snp_req_data[40];
    request.accepted = cycle;
    if (trace)
      $display("%0d snoop %h inv %0d txn %h", cycle, request.line, request.inv, request.txn);
    request.expect_code = snp_from_case ? snp_expect : EXPECT_NONE;
    request.optional = link_fatal;
    request.linked = 0;
    if (fa_pending || (cycle - fa_changed) <= FA_AFTER)
      request.forward_all = FA_EITHER;
    else
      request.forward_all = fa_value ? FA_ON : FA_OFF;

    shadow.snoop(request, cycle);
    if (request.made != null) begin
      victims.push_back(request.line);
      if (victims.size() > 64)
        void'(victims.pop_front());
    end

    n_snoops++;
    accepted_since_reset++;
    if (window_on)
      window_snoops++;
    snoops[request.txn] = request;
    if (request.may_forward())
      candidates.push_back(request);
  endtask

  task automatic take_response();
    int          txn;
    Snoop        request;
    bit          forwarded;
    logic [1:0]  state;
    logic [42:0] key;

    if (!(fab_snp_rsp_valid && fab_snp_rsp_ready))
      return;
    txn = int'(fab_snp_rsp_data[23:0]);
    forwarded = fab_snp_rsp_data[36];
    state = fab_snp_rsp_data[38:37];
    if (trace)
      $display("%0d response txn %h forwarded %0d state %0d", cycle, txn, forwarded, state);

    if (!snoops.exists(txn)) begin
      // Until the power-up reset reaches the output register, it may hold
      // any value: not judged.
      if (discarded.exists(txn) && lag)
        discarded.delete(txn);
      else if (!lag)
        fail($sformatf("response for txn %h, which has no outstanding snoop", txn));
      return;
    end
    request = snoops[txn];
    snoops.delete(txn);

    if (fab_snp_rsp_data[35:24] != request.src)
      fail($sformatf("txn %h: src %h returned, %h sent", txn, fab_snp_rsp_data[35:24], request.src));
    if (fab_snp_rsp_data[63:39] != 0)
      fail($sformatf("txn %h: response bits 63:39 not zero (%h)", txn, fab_snp_rsp_data));

    if (forwarded) begin
      key = {request.line, request.inv, state};
      if (!request.may_forward())
        fail($sformatf("txn %h: snoop to %h forwarded, but the line is in no tag or eviction buffer", txn, request.line));
      else if (!answered_pool.exists(key) || answered_pool[key] == 0)
        fail($sformatf("txn %h: forwarded response (state %0d) for %h with no such chiplet answer", txn, state, request.line));
      else
        answered_pool[key]--;
      if (request.expect_code == EXPECT_LOCAL)
        fail($sformatf("txn %h: generated case expects a local answer for %h", txn, request.line));
    end else begin
      n_locals++;
      if (state != 0)
        fail($sformatf("txn %h: local answer with state %0d", txn, state));
      if (!request.may_answer_locally(cycle))
        fail($sformatf("txn %h: snoop to %h (inv %0d) answered locally while the chiplet may hold it (tag hit %0d, %0d buffer entries, forward_all %0d)",
                       txn, request.line, request.inv, request.tag_hit, request.seen.size(), request.forward_all));
      if (request.expect_code == EXPECT_FORWARD)
        fail($sformatf("txn %h: generated case expects %h forwarded", txn, request.line));
    end

    if (measure_forward && forwarded && int'(cycle - request.accepted) > forward_latency_max)
      forward_latency_max = int'(cycle - request.accepted);
    if (measure_turns) begin
      if (int'(cycle - last_response) > response_gap_max)
        response_gap_max = int'(cycle - last_response);
    end
    last_response = cycle;

    if (measure_latency && !forwarded) begin
      latency_count++;
      if (int'(cycle - request.accepted) > latency_max)
        latency_max = int'(cycle - request.accepted);
    end
  endtask

  // -------------------------------------------------------------------------
  // Link transfers
  // -------------------------------------------------------------------------

  task automatic take_tx();
    int           type_code;
    int           entry;
    logic [39:0]  line;
    bit           inv;
    Snoop         request;
    EvictionEntry victim;
    Answer        answer;

    if (!lnk_tx_valid || lag)
      return;
    if (!active) begin
      if (inactive_run > LINK_LAG)
        fail("lnk_tx_valid while the link is not active");
      return;
    end
    if (tx_held == 0)
      fail("lnk_tx_valid without a transmit credit");
    else
      tx_held--;
    tx_returns.push_back(cycle + tx_return_min +
                         (tx_return_max > tx_return_min ? below(tx_return_max - tx_return_min + 1) : 0));
    tx_seen++;
    last_tx = cycle;

    type_code = int'(lnk_tx_data[1:0]);
    inv = lnk_tx_data[2];
    entry = int'(lnk_tx_data[15:8]);
    line = lnk_tx_data[55:16];
    if (trace)
      $display("%0d tx type %0d inv %0d entry %0d line %h", cycle, type_code, inv, entry, line);
    if (lnk_tx_data[7:3] != 0 || lnk_tx_data[127:56] != 0)
      fail($sformatf("link message with reserved bits set: %h", lnk_tx_data));
    if (out_valid[entry])
      fail($sformatf("tracker entry %0d sent again while its first message is unanswered", entry));

    if (type_code == TX_SNOOP) begin
      int position = -1;
      for (int i = 0; i < candidates.size(); i++) begin
        if (!snoops.exists(candidates[i].txn) || snoops[candidates[i].txn] != candidates[i] ||
            candidates[i].linked)
          continue;
        if (candidates[i].line == line && candidates[i].inv == inv) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("forwarded snoop to %h (inv %0d) that no accepted snoop may cause", line, inv));
        return;
      end
      request = candidates[position];
      candidates.delete(position);
      request.linked = 1;
      foreach (request.seen[i])
        if (request.seen[i].victim && request.seen[i].tracker < 0) begin
          snoop_first++;
          break;
        end
      out_snoop[entry] = request;
      out_entry[entry] = request.made;
      if (request.made != null) begin
        request.made.tracker = entry;
        eb_order.push_back(line);
      end
      n_forwards++;
    end else if (type_code == TX_BACK_INV) begin
      victim = null;
      foreach (shadow.live[i])
        if (victim == null && shadow.live[i].victim && shadow.live[i].tracker < 0 &&
            shadow.live[i].line == line)
          victim = shadow.live[i];
      if (!inv)
        fail($sformatf("back-invalidate for %h with inv 0", line));
      if (victim == null) begin
        fail($sformatf("back-invalidate for %h, which is no victim", line));
        return;
      end
      if (case_victim_check) begin
        if (!case_victims.exists(line) || case_victims[line] == 0)
          fail($sformatf("back-invalidate for %h, which is no victim of the case file's fills", line));
        else
          case_victims[line]--;
      end
      foreach (candidates[i])
        if (snoops.exists(candidates[i].txn) && !candidates[i].linked && victim_seen(candidates[i], victim)) begin
          back_inv_first++;
          break;
        end
      victim.tracker = entry;
      out_snoop[entry] = null;
      out_entry[entry] = victim;
      eb_order.push_back(line);
      n_back_invs++;
    end else begin
      fail($sformatf("link message of type %0d", type_code));
      return;
    end

    out_valid[entry] = 1;
    out_type[entry] = type_code;
    out_line[entry] = line;
    out_inv[entry] = inv;
    answer = new;
    answer.tracker = entry;
    answer.stray = 0;
    answer.due = cycle + rtt_min + (rtt_max > rtt_min ? below(rtt_max - rtt_min + 1) : 0);
    answer.duplicate = duplicate_next > 0;
    if (duplicate_next > 0)
      duplicate_next--;
    answers.push_back(answer);
  endtask

  function automatic bit victim_seen(Snoop request, EvictionEntry victim);
    foreach (request.seen[i])
      if (request.seen[i] == victim)
        return 1;
    return 0;
  endfunction

  task automatic take_credits();
    EvictionEntry entry;

    if (lnk_rx_credit && !lag) begin
      if (active) begin
        rx_credits++;
        rx_pulses++;
        if (rx_credits > RX_CREDITS)
          fail("more than 16 receive credits returned");
        if (rx_pulses > RX_CREDITS) begin
          if (consumed.size() == 0) begin
            fail("receive credit returned for no received message");
          end else begin
            entry = consumed.pop_front();
            if (entry != null)
              entry.gone = cycle + FREE_BOUND;
          end
        end
      end else if (inactive_run > LINK_LAG) begin
        fail("lnk_rx_credit while the link is not active");
      end
    end

    if (lnk_tx_credit && active)
      tx_held++;
  endtask

  // -------------------------------------------------------------------------
  // AHB-Lite transfers
  // -------------------------------------------------------------------------

  task automatic complete_ahb();
    AhbOp op = ahb_data_phase;
    op.done = 1;
    ahb_data_phase = null;
    if (op.error)
      return;

    // A write whose data phase ends while the AHB block is in reset is lost
    if (op.write && reset_edge >= AHB_EDGE && cycle < ahb_ok_edge)
      return;
    if (op.write) begin
      if (op.address == REG_CTRL) begin
        fa_value = op.wdata[0];
        fa_pending = 0;
        fa_changed = cycle;
        // The bit is applied at the compare, which a queued snoop may not have reached
        foreach (snoops[txn])
          if (!snoops[txn].linked && snoops[txn].forward_all != FA_EITHER) begin
            snoops[txn].forward_all = FA_EITHER;
            if (!snoops[txn].linked && !candidate_listed(snoops[txn]))
              insert_candidate(snoops[txn]);
          end
      end
      if (op.address == REG_STATUS && op.wdata[3]) begin
        rx_error = 0;
        rx_error_entry = 0;
      end
    end else begin
      op.rdata = ahb_hrdata;
      if (op.check && ((ahb_hrdata ^ register_value(op.address)) & op.mask) != 0)
        fail($sformatf("register %h read %h, expected %h (mask %h)", op.address, ahb_hrdata,
                       register_value(op.address), op.mask));
    end
  endtask

  function automatic bit candidate_listed(Snoop request);
    foreach (candidates[i])
      if (candidates[i] == request)
        return 1;
    return 0;
  endfunction

  task automatic take_ahb();
    // The slave has no wait state: an OKAY data phase ends in its first
    // cycle, and an ERROR starts in it.
    if (ahb_data_phase != null) begin
      if (!ahb_data_phase.error) begin
        if (ahb_hresp || !ahb_hreadyout)
          fail($sformatf("AHB data phase to %h not OKAY in its first cycle (hreadyout %b hresp %b)",
                         ahb_data_phase.address, ahb_hreadyout, ahb_hresp));
        complete_ahb();
      end else if (!ahb_error_first) begin
        if (!ahb_hresp || ahb_hreadyout)
          fail($sformatf("AHB data phase to %h without the first ERROR cycle (hreadyout %b hresp %b)",
                         ahb_data_phase.address, ahb_hreadyout, ahb_hresp));
        if (ahb_hreadyout)
          complete_ahb();
        else
          ahb_error_first = 1;
      end else begin
        if (!ahb_hresp || !ahb_hreadyout)
          fail($sformatf("AHB ERROR to %h without its second cycle", ahb_data_phase.address));
        complete_ahb();
      end
    end else if (!ahb_lag && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("AHB slave not ready and OKAY outside a transfer (hreadyout %b hresp %b)%s", ahb_hreadyout, ahb_hresp,
                     reset_edge <= RESET_EDGE ? $sformatf(" at edge %0d of a reset", reset_edge) : ""));
    end

    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      if (ahb_current == null || !ahb_current.transfer() || bus_stall) begin
        fail("bench: AHB address phase without an op");
      end else begin
        ahb_current.sampled = 1;
        ahb_current.sampled_cycle = cycle;
        ahb_current.error = ahb_hsize != 3'd2 || !register_listed(ahb_haddr) ||
                            (reset_edge >= AHB_EDGE && cycle < ahb_ok_edge);
        ahb_data_phase = ahb_current;
        ahb_error_first = 0;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic load_snoop(logic [39:0] line, bit inv, int expect_code, bit from_case);
    snp_data = {12'(random32()), 12'(random32()), 24'(next_txn), 7'(random32()), inv, line};
    next_txn = (next_txn + 1) & 'hFFFFFF;
    snp_expect = expect_code;
    snp_from_case = from_case;
    snp_loaded = 1;
  endtask

  task automatic load_fill(logic [39:0] line, int kind, bit from_case);
    fill_data = {22'(random32()), 2'(kind), line};
    fill_from_case = from_case;
    fill_loaded = 1;
  endtask

  function automatic logic [39:0] pool_line();
    logic [39:0] line;
    for (int tries = 0; tries < 8 && pool.size() != 0; tries++) begin
      int index = below(pool.size());
      line = pool[index];
      if (shadow.holds(line))
        return line;
      pool.delete(index);
    end
    return random_line();
  endfunction

  task automatic generate_traffic();
    logic [39:0] line;
    int          choice;

    if (gen_snoops && !snp_loaded && below(100) < gen_snoop_pct) begin
      choice = below(100);
      if (gen_lines.size() != 0)
        line = gen_lines[below(gen_lines.size())];
      else if (choice < gen_hit_pct)
        line = pool_line();
      else if (choice < gen_hit_pct + gen_victim_pct && victims.size() != 0)
        line = victims[below(victims.size())];
      else
        line = random_line();
      load_snoop(line, below(100) < gen_inv_pct, EXPECT_NONE, 0);
    end

    if (gen_fills && !fill_loaded && below(100) < gen_fill_pct) begin
      if (gen_lines.size() != 0) begin
        choice = below(10);
        load_fill(gen_lines[below(gen_lines.size())],
                  choice < 4 ? FILL_SHARED : choice < 8 ? FILL_EXCLUSIVE : choice < 9 ? FILL_EVICT : FILL_DOWNGRADE, 0);
      end else if (pool.size() < gen_pool_target || below(2) == 0) begin
        load_fill(random_line(), below(2) ? FILL_SHARED : FILL_EXCLUSIVE, 0);
      end else begin
        load_fill(pool_line(), below(8) == 0 ? FILL_DOWNGRADE : FILL_EVICT, 0);
      end
    end
  endtask

  task automatic play_case();
    logic [127:0] op;
    int           code;

    while (case_on) begin
      op = case_ops[case_index];
      code = int'(op[3:0]);

      if (code == OP_SNOOP || code == OP_FILL) begin
        if (op[11] && code == OP_SNOOP && fill_from_case && fill_loaded && !snp_loaded) begin
          // loaded beside the fill, so both are offered in one cycle
        end else begin
          if (case_unaccepted != 0 || cycle < case_last_accept + longint'(op[7:4]))
            break;
          if ((code == OP_SNOOP && snp_loaded) || (code == OP_FILL && fill_loaded))
            break;
        end
        if (code == OP_SNOOP) begin
          load_snoop(op[55:16], op[8], int'(op[13:12]), 1);
        end else begin
          load_fill(op[55:16], int'(op[9:8]), 1);
          fill_victim_valid = op[14];
          fill_victim = op[95:56];
        end
        case_unaccepted++;
        case_count++;
        case_index++;
        if (!case_ops[case_index][11])
          break;
      end else if (code == OP_HOLD) begin
        hold_eb = 1;
        case_index++;
      end else if (code == OP_RELEASE) begin
        hold_eb = 0;
        case_index++;
      end else if (code == OP_DRAIN) begin
        if (case_unaccepted != 0 || !quiescent())
          break;
        case_index++;
      end else if (code == OP_WAIT) begin
        if (cycle < case_last_accept + longint'(op[111:96]))
          break;
        case_index++;
      end else if (code == OP_CTRL) begin
        if (!case_ctrl_sent) begin
          if (case_unaccepted != 0 || !quiescent())
            break;
          case_ctrl_op = new(1, 12'(REG_CTRL), {31'd0, op[8]});
          ahb_queue.push_back(case_ctrl_op);
          fa_pending = 1;
          case_ctrl_sent = 1;
          break;
        end
        if (!case_ctrl_op.done || cycle < fa_changed + FA_AFTER + 2)
          break;
        case_ctrl_sent = 0;
        case_index++;
      end else if (code == OP_END) begin
        case_on = 0;
      end else begin
        fail($sformatf("case op %0d has unknown code %0d", case_index, code));
        case_on = 0;
      end
    end
  endtask

  task automatic drive_link();
    Answer        answer;
    Answer        copy;
    int           position;
    logic [127:0] data;
    logic [1:0]   state;
    int           entry;

    lnk_rx_valid <= 0;
    lnk_rx_data <= random128();
    lnk_tx_credit <= 0;

    while (tx_returns.size() != 0 && tx_returns[0] <= cycle) begin
      void'(tx_returns.pop_front());
      tx_to_give++;
    end
    if (active && cycle >= tx_grant_from && tx_to_give > 0 && tx_held < 250) begin
      lnk_tx_credit <= 1;
      tx_to_give--;
    end

    if (!active || link_fatal || rx_credits == 0 || rx_pulses < RX_CREDITS)
      return;
    position = -1;
    for (int i = 0; i < answers.size(); i++)
      if (answers[i].due <= cycle + 1 && !answer_held(answers[i])) begin
        position = i;
        break;
      end
    if (position < 0)
      return;
    answer = answers[position];
    answers.delete(position);
    rx_credits--;

    if (answer.stray) begin
      data = answer.data;
      consumed.push_back(null);
      n_rx_errors++;
      if (!rx_error) begin
        rx_error = 1;
        rx_error_entry = data[15:8];
      end
    end else begin
      entry = answer.tracker;
      data = random128();
      data[1:0] = 2'(out_type[entry]);
      data[15:8] = 8'(entry);
      if (out_type[entry] == TX_SNOOP) begin
        state = chip_state.exists(out_line[entry]) ? chip_state[out_line[entry]] : 2'd0;
        data[3:2] = state;
        answered_pool[{out_line[entry], out_inv[entry], state}]++;
        if (out_inv[entry] && !shadow.holds(out_line[entry]))
          chip_state.delete(out_line[entry]);
        else if (!out_inv[entry] && state > 1)
          chip_state[out_line[entry]] = 1;
      end else if (!shadow.holds(out_line[entry])) begin
        chip_state.delete(out_line[entry]);
      end
      if (out_entry[entry] != null) begin
        out_entry[entry].answered = 1;
        out_entry[entry].answer_cycle = cycle + 1;
      end
      consumed.push_back(out_entry[entry]);
      out_valid[entry] = 0;
      out_entry[entry] = null;
      out_snoop[entry] = null;
      if (answer.duplicate) begin
        copy = new;
        copy.stray = 1;
        copy.duplicate = 0;
        copy.data = data;
        copy.due = 0;
        answers.push_front(copy);
      end
    end
    if (trace)
      $display("%0d rx type %0d entry %0d%s", cycle + 1, data[1:0], data[15:8], answer.stray ? " stray" : "");
    lnk_rx_valid <= 1;
    lnk_rx_data <= data;
  endtask

  task automatic drive_ahb();
    if (ahb_current != null && (ahb_current.sampled || !ahb_current.transfer())) begin
      if (!ahb_current.transfer())
        ahb_current.done = 1;
      ahb_current = null;
    end
    if (ahb_current == null && ahb_queue.size() != 0)
      ahb_current = ahb_queue.pop_front();

    if (ahb_current != null) begin
      ahb_hsel <= ahb_current.select;
      ahb_haddr <= ahb_current.address;
      ahb_htrans <= ahb_current.trans;
      ahb_hwrite <= ahb_current.write;
      ahb_hsize <= ahb_current.size;
      bus_stall <= ahb_current.stall_cycles > 0;
      if (ahb_current.stall_cycles > 0)
        ahb_current.stall_cycles--;
    end else begin
      ahb_hsel <= 0;
      ahb_haddr <= 12'(random32());
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'(random32());
      ahb_hsize <= 3'(random32());
      bus_stall <= 0;
    end

    if (ahb_data_phase != null && ahb_data_phase.write)
      ahb_hwdata <= ahb_data_phase.wdata;
    else
      ahb_hwdata <= random32();
  endtask

  task automatic stimulus();
    if (case_on)
      play_case();
    if (!snp_loaded && direct_snoop_line.size() != 0) begin
      logic [39:0] line = direct_snoop_line.pop_front();
      bit inv = direct_snoop_inv.pop_front();
      if (line == VICTIM_LINE)
        line = victims.size() != 0 ? victims[victims.size() - 1] : random_line();
      load_snoop(line, inv, EXPECT_NONE, 0);
    end
    if (!fill_loaded && direct_fill_line.size() != 0)
      load_fill(direct_fill_line.pop_front(), direct_fill_kind.pop_front(), 0);
    generate_traffic();

    fab_snp_req_valid <= snp_loaded;
    fab_snp_req_data <= snp_loaded ? snp_data : {random32(), random32(), random32()};
    fab_fill_valid <= fill_loaded;
    fab_fill_data <= fill_loaded ? fill_data : {random32(), random32()};
    fab_snp_rsp_ready <= cycle >= rsp_block_until && below(100) < rsp_ready_pct;
    scan_in <= {8'(random32()), random32()};

    if ((fab_fill_valid && fab_fill_ready) || (fab_snp_req_valid && fab_snp_req_ready) ||
        !(fab_fill_valid || fab_snp_req_valid))
      fill_stall_run = 0;
    else
      fill_stall_run++;

    drive_link();
    drive_ahb();
  endtask

  // -------------------------------------------------------------------------
  // Every edge
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    track_reset();
    track_link();
    check_levels();
    take_fill();
    take_snoop();
    take_response();
    take_tx();
    take_credits();
    take_ahb();
    if (reset_edge == AHB_EDGE - 1)
      reset_forward_all();
    if (reset_edge == RESET_EDGE) begin
      if (trace)
        $display("%0d reset reaches the partitions", cycle);
      reset_model();
    end
    if (window_on)
      window_cycles++;
    stimulus();
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle));
      finish_run();
    end
  end

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0416;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // -------------------------------------------------------------------------
  // Run helpers, called at the falling edge
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited = 0;
    @(negedge clk);
    while (!quiescent()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %s", what, limit, pending_work()));
        return;
      end
    end
  endtask

  // lnk_proxy_up is read only once the latest reset has reached it
  task automatic wait_proxy_down();
    while (lnk_proxy_up || reset_edge < RESET_EDGE)
      @(negedge clk);
  endtask

  // The walk takes 256 cycles, and the bounds below leave room for the
  // reset pipeline and the link state registers.
  task automatic bring_up(int delay);
    int waited = 0;
    while (!lnk_proxy_up || reset_edge < RESET_EDGE) begin
      @(negedge clk);
      if (rst_n && cycle - release_edge > INIT_CYCLES + 40) begin
        fail($sformatf("lnk_proxy_up not raised %0d cycles after reset", cycle - release_edge));
        finish_run();
      end
    end
    wait_cycles(delay);
    lnk_link_up = 1;
    while (!(active && rx_pulses >= RX_CREDITS && fab_snp_req_ready && fab_fill_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > RX_CREDITS + 12) begin
        fail($sformatf("link not up with 16 receive credits and ready %0d cycles after lnk_link_up (%0d credits)",
                       waited, rx_pulses));
        finish_run();
      end
    end
  endtask

  task automatic power_up(int reset_cycles, int delay);
    rst_n = 0;
    wait_cycles(reset_cycles);
    rst_n = 1;

    // A link left up by an earlier run falls once the proxy is down
    if (lnk_link_up) begin
      wait_proxy_down();
      lnk_link_up = 0;
    end
    bring_up(delay);
  endtask

  task automatic grant_tx(int count);
    tx_to_give += count;
  endtask

  // Knobs back to their start values between the runs of one plusarg
  task automatic clear_knobs();
    gen_snoops = 0;
    gen_fills = 0;
    gen_lines.delete();
    gen_snoop_pct = 0;
    gen_fill_pct = 0;
    gen_hit_pct = 0;
    gen_victim_pct = 0;
    gen_inv_pct = 50;
    gen_pool_target = 0;
    rsp_ready_pct = 100;
    hold_eb = 0;
    hold_all = 0;
    tx_return_min = 0;
    tx_return_max = 0;
    measure_turns = 0;
    measure_forward = 0;
  endtask

  task automatic ahb_do(AhbOp op, int limit = 200);
    int waited = 0;
    ahb_queue.push_back(op);
    while (!op.done) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AHB transfer to %h not finished", op.address));
        return;
      end
    end
  endtask

  task automatic ahb_read(logic [11:0] address, logic [31:0] mask = '1, logic [2:0] size = 2);
    AhbOp op = new(0, address, '0, size);
    op.mask = mask;
    ahb_do(op);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 2);
    AhbOp op = new(1, address, data, size);
    if (address == REG_CTRL && size == 2)
      fa_pending = 1;
    ahb_do(op);
    if (address == REG_CTRL)
      fa_pending = 0;
  endtask

  // Called with nothing outstanding, so both request queues are empty
  task automatic check_registers();
    wait_cycles(4);
    if (active && !link_fatal && !(fab_snp_req_ready && fab_fill_ready))
      fail("request ready low with the link up and nothing outstanding");
    for (int address = 0; address <= REG_BACK_INVS; address += 4)
      ahb_read(12'(address));
  endtask

  task automatic snoop_now(logic [39:0] line, bit inv);
    direct_snoop_line.push_back(line);
    direct_snoop_inv.push_back(inv);
  endtask

  task automatic fill_now(logic [39:0] line, int kind);
    direct_fill_line.push_back(line);
    direct_fill_kind.push_back(kind);
  endtask

  task automatic wait_directed(int limit);
    int waited = 0;
    while (direct_snoop_line.size() != 0 || direct_fill_line.size() != 0 || snp_loaded || fill_loaded) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("directed requests not accepted");
        return;
      end
    end
  endtask

  task automatic play(string name, int limit);
    string path = {case_dir, "/", name, ".hex"};
    for (int i = 0; i < 4096; i++)
      case_ops[i] = {124'd0, 4'(OP_END)};
    $readmemh(path, case_ops);
    if (case_ops[0][3:0] == OP_END) begin
      fail({"no ops read from ", path});
      return;
    end
    case_index = 0;
    case_unaccepted = 0;
    case_last_accept = cycle;
    case_ctrl_sent = 0;
    case_count = 0;
    case_victims.delete();
    case_victim_check = 1;
    @(negedge clk);
    case_on = 1;
    for (int waited = 0, index = 0; case_on; waited++) begin
      @(negedge clk);
      if (case_index != index) begin
        index = case_index;
        waited = 0;
      end
      if (waited > limit) begin
        fail($sformatf("case %s stuck at op %0d: %s", name, case_index, pending_work()));
        case_on = 0;
      end
    end
    $display("case %s: %0d requests played", name, case_count);
  endtask

  // Called once the case has drained, so every victim has been sent
  task automatic check_case_victims(string name);
    foreach (case_victims[line])
      if (case_victims[line] != 0)
        fail($sformatf("case %s: victim %h of the case file never back-invalidated", name, line));
    case_victims.delete();
    case_victim_check = 0;
  endtask

  function automatic logic [39:0] line_in(int slice_number, int bank, int row, int tag);
    return {29'(tag), 8'(row), 1'(bank), 2'(slice_number)};
  endfunction

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  // Sustained traffic over a measured window
  task automatic run_workload();
    rtt_min = 20;
    rtt_max = 20;
    tx_grant = 64;
    power_up(8, 3);
    gen_snoop_pct = 100;
    gen_fill_pct = 100;
    gen_hit_pct = 10;
    gen_inv_pct = 50;
    gen_pool_target = 256;
    gen_snoops = 1;
    gen_fills = 1;
    wait_cycles(1000);
    window_on = 1;
    wait_cycles(4000);
    window_on = 0;
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(2000, "workload");
    check_registers();
    $display("FIGURE snoop_rate_pct %0d", window_snoops * 100 / window_cycles);
    $display("FIGURE update_rate_pct %0d", window_fills * 100 / window_cycles);
  endtask

  // Uncontended misses on every slice and bank, on both cycle parities
  task automatic run_latency();
    rtt_min = 12;
    rtt_max = 12;
    tx_grant = 16;

    // A link left up through the reset must hold the proxy down
    lnk_link_up = 1;
    rst_n = 0;
    wait_cycles(6);
    rst_n = 1;
    wait_cycles(INIT_CYCLES + 40);
    if (lnk_proxy_up)
      fail("lnk_proxy_up raised although lnk_link_up was never low after reset");
    lnk_link_up = 0;
    wait_cycles(4);
    if (!lnk_proxy_up)
      fail("lnk_proxy_up not raised after lnk_link_up was seen low");
    bring_up(0);
    measure_latency = 1;
    for (int slice_number = 0; slice_number < 4; slice_number++)
      for (int bank = 0; bank < 2; bank++)
        for (int parity = 0; parity < 2; parity++)
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            wait_quiet(200, "latency");
            wait_cycles(1 + below(3));
            if (cycle % 2 != parity)
              wait_cycles(1);
            snoop_now(line_in(slice_number, bank, below(256), 1 + below(1000)), below(2));
          end
    wait_quiet(200, "latency");
    measure_latency = 0;

    // A response waits on its own while ready is low
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      int waited = 0;
      rsp_ready_pct = 0;
      wait_cycles(2);
      snoop_now(line_in(slice_number, slice_number % 2, below(256), 2000 + below(1000)), 0);
      while (snoops.num() == 0)
        @(negedge clk);
      while (!fab_snp_rsp_valid && waited < 12) begin
        @(negedge clk);
        waited++;
      end
      if (!fab_snp_rsp_valid)
        fail("snoop response not valid 12 cycles after acceptance while fab_snp_rsp_ready is low");
      wait_cycles(3);
      rsp_ready_pct = 100;
      wait_quiet(200, "latency");
    end
    check_registers();
    if (latency_count != 48)
      fail($sformatf("%0d latency samples, 48 expected", latency_count));
    $display("FIGURE miss_latency_cycles %0d", latency_max);
  endtask

  // Full eviction buffer with fills to full sets on both banks
  task automatic fill_to_overflow(int slice_number, bit invalidate);
    int          rows[2];
    logic [39:0] line;
    longint      stalls = 0;
    rows[0] = below(256);
    rows[1] = below(256);

    hold_eb = 1;
    for (int tag = 1; tag <= 8; tag++)
      for (int bank = 0; bank < 2; bank++) begin
        fill_now(line_in(slice_number, bank, rows[bank], tag), FILL_EXCLUSIVE);
        snoop_now(line_in(slice_number, bank, rows[bank], tag), 0);
      end
    wait_directed(400);

    // Every held victim is snooped now and then, so that each buffer entry is
    // looked up while it is live.
    for (int tag = 9; tag < 9 + 34; tag++) begin
      for (int bank = 0; bank < 2; bank++) begin
        line = line_in(slice_number, bank, rows[bank], tag);
        fill_now(line, tag % 3 == 0 ? FILL_SHARED : FILL_EXCLUSIVE);
        snoop_now(VICTIM_LINE, invalidate && tag % 4 == 0);
        snoop_now(line, invalidate && tag % 5 == 0);
      end
      begin
        while ((direct_fill_line.size() != 0 || direct_snoop_line.size() != 0) && fill_stall_run <= 300)
          @(negedge clk);
        if (fill_stall_run > 300)
          break;
        foreach (victims[i])
          snoop_now(victims[i], 0);
      end
    end

    while (direct_fill_line.size() != 0 || fill_loaded || direct_snoop_line.size() != 0 || snp_loaded) begin
      @(negedge clk);
      if (fill_stall_run > 300) begin
        stalls++;
        break;
      end
    end
    $display("slice %0d: eviction buffer %s with %0d entries held", slice_number,
             stalls != 0 ? "full" : "never full", shadow.live.size());
    if (stalls == 0)
      fail("eviction buffer never filled with 68 victims held");
    wait_cycles(20);
    hold_eb = 0;
    wait_directed(4000);
    wait_quiet(4000, "evict_full");
    foreach (victims[i])
      snoop_now(victims[i], below(2));
    wait_quiet(2000, "evict_full");
  endtask

  // Victims past entry 31
  task automatic fill_past_31(int slice_number);
    // High tag bits are set, so a stored address bit stuck at 0 is seen
    localparam int TAG_BASE = 29'h1FFC_0000;
    int rows[2];
    int resident_rows[2];

    rows[0] = below(128);
    rows[1] = below(128);
    resident_rows[0] = 128 + below(128);
    resident_rows[1] = 128 + below(128);
    for (int tag = 1; tag <= 8; tag++)
      for (int bank = 0; bank < 2; bank++) begin
        fill_now(line_in(slice_number, bank, rows[bank], TAG_BASE + tag), FILL_EXCLUSIVE);
        fill_now(line_in(slice_number, bank, resident_rows[bank], TAG_BASE + tag), FILL_EXCLUSIVE);
      end
    wait_directed(400);
    wait_quiet(2000, "evict_full");

    // Entries 0 to 28 are taken at the slice's steady rate of one every two
    // cycles. The rest follow in one burst once the forward queue is empty,
    // so that entries 29 to 32 are allocated on consecutive cycles.
    hold_eb = 1;
    eb_release.delete();
    eb_order.delete();
    for (int index = 0; index < 29; index++)
      fill_now(line_in(slice_number, index % 2, rows[index % 2], TAG_BASE + 9 + index), FILL_EXCLUSIVE);
    wait_directed(400);
    wait_cycles(60);
    for (int index = 0; index < 4; index++) begin
      fill_now(line_in(slice_number, index % 2, rows[index % 2], TAG_BASE + 64 + index), FILL_EXCLUSIVE);
      for (int bank = 0; bank < 2; bank++)
        snoop_now(line_in(slice_number, bank, resident_rows[bank], TAG_BASE + 1 + index), 1);
    end
    wait_directed(400);
    wait_cycles(60);
    if (eb_order.size() != 41) begin
      fail($sformatf("slice %0d: %0d buffer entries held, 41 expected", slice_number, eb_order.size()));
      hold_eb = 0;
      return;
    end

    // Snoop every held line
    foreach (eb_order[i])
      snoop_now(eb_order[i], 0);
    wait_directed(400);
    wait_cycles(60);

    // Acknowledgements are returned newest first and the oldest line is
    // snooped after each one, because a wrong free index releases entry 0.
    for (int index = eb_order.size() - 1; index > 0; index--) begin
      eb_release[eb_order[index]] = 1;
      wait_cycles(rtt_max + 2 * FREE_BOUND);
      snoop_now(eb_order[0], 0);
      snoop_now(eb_order[index - 1], 0);
      wait_directed(100);
    end

    hold_eb = 0;
    eb_release.delete();
    wait_quiet(4000, "evict_full");
    foreach (eb_order[i])
      snoop_now(eb_order[i], 0);
    wait_quiet(2000, "evict_full");
  endtask

  task automatic run_evict_full();
    rtt_min = 6;
    rtt_max = 30;
    tx_grant = 64;
    power_up(6, 5);
    rsp_ready_pct = 100;
    for (int slice_number = 0; slice_number < 4; slice_number++)
      fill_to_overflow(slice_number, slice_number[0]);
    for (int slice_number = 0; slice_number < 4; slice_number++)
      fill_past_31(slice_number);
    check_registers();

    // Victims and forwarded snoops from every slice at once
    for (int slice_number = 0; slice_number < 4; slice_number++)
      for (int bank = 0; bank < 2; bank++)
        for (int tag = 1; tag <= 12; tag++)
          gen_lines.push_back(line_in(slice_number, bank, 40 + slice_number, tag));
    gen_snoop_pct = 100;
    gen_fill_pct = 100;
    gen_inv_pct = 10;
    gen_snoops = 1;
    gen_fills = 1;
    wait_cycles(1500);
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(3000, "evict_full");
    check_registers();
  endtask

  // Response back-pressure and a full tracker
  task automatic run_backpressure();
    longint start_tx;
    int     outstanding;
    rtt_min = 4;
    rtt_max = 40;
    tx_grant = 200;
    power_up(6, 2);
    rsp_ready_pct = 60;
    gen_snoop_pct = 90;
    gen_fill_pct = 60;
    gen_hit_pct = 45;
    gen_victim_pct = 5;
    gen_inv_pct = 20;
    gen_pool_target = 300;
    gen_fills = 1;
    wait_cycles(600);
    gen_snoops = 1;

    // Downgrading snoops only, so that the tracker fills before any eviction buffer
    for (int round = 0; round < 2; round++) begin
      gen_inv_pct = 0;
      gen_victim_pct = 0;
      hold_all = 1;
      start_tx = tx_seen;
      last_tx = cycle;
      while (tx_seen - start_tx < 300 && cycle - last_tx < 300)
        @(negedge clk);
      outstanding = 0;
      foreach (out_valid[e])
        outstanding += int'(out_valid[e]);
      $display("tracker round %0d: %0d entries in use, none sent for %0d cycles", round,
               outstanding, cycle - last_tx);
      if (outstanding != 256)
        fail($sformatf("link stopped with %0d tracker entries in use, 256 expected", outstanding));
      rsp_block_until = cycle + 150;
      wait_cycles(200);
      hold_all = 0;
      gen_inv_pct = 20;
      gen_victim_pct = 5;
      wait_cycles(800);
    end

    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(4000, "backpressure");
    rsp_ready_pct = 100;
    check_registers();
  endtask

  // Directed cases generated by the reference model
  task automatic run_case(string name);
    rtt_min = 4;
    rtt_max = 24;
    tx_grant = 32;
    power_up(6, 1);
    play(name, 4000);
    wait_quiet(2000, name);
    check_case_victims(name);
    check_registers();
  endtask

  // Snoops and fills to a few lines of one bank, every cycle
  task automatic run_same_bank();
    run_case("same_bank");
    rtt_min = 2;
    rtt_max = 30;
    for (int tag = 1; tag <= 12; tag++) begin
      gen_lines.push_back(line_in(0, 0, 17, tag));
      gen_lines.push_back(line_in(0, 0, 18, tag));
      gen_lines.push_back(line_in(0, 1, 17, tag));
    end
    gen_snoop_pct = 100;
    gen_fill_pct = 100;
    gen_inv_pct = 40;
    gen_snoops = 1;
    gen_fills = 1;
    wait_cycles(3000);
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(3000, "same_bank");
    check_registers();
  endtask

  // Resets in mid-traffic and a link failure
  task automatic reset_now(int variant, int gap = 0, bit ready_first = 0);
    logic [39:0] held[$];
    AhbOp        first;
    AhbOp        second;
    AhbOp        edge_one;
    AhbOp        edge_two;
    AhbOp        edge_three;

    foreach (pool[i])
      if (shadow.holds(pool[i]) && held.size() < 64)
        held.push_back(pool[i]);
    first = new(0, 12'(REG_ID), '0);
    second = new(0, 12'(REG_CTRL), '0);

    // Both request ports stay offered, and the response port ready, through the reset
    gen_snoop_pct = 100;
    gen_fill_pct = 100;
    rsp_ready_pct = 100;

    // Back to back: an earlier reset of four edges, then gap edges high
    if (gap > 0) begin
      @(negedge clk);
      rst_n = 0;
      wait_cycles(4);
      rst_n = 1;
      wait_cycles(gap - 1);
    end

    // Address phases sampled at edges 1 to 3: the AHB block is reset from
    // edge 3, so the write at edge 2 ends its data phase there and is lost
    edge_one = new(0, 12'(REG_ID), '0);
    edge_two = new(1, 12'(REG_CTRL), 32'h1);
    edge_three = new(0, 12'(REG_ID), '0);

    // Where asked, the reset starts with both readys high, so that a ready
    // cleared late is seen
    for (int waited = 0; ready_first && !(fab_snp_req_ready && fab_fill_ready); waited++) begin
      if (waited == 200) begin
        fail("bench: fabric readys not high together for 200 cycles before the reset");
        break;
      end
      @(negedge clk);
    end
    if (variant != 0) begin
      if (ahb_current != null || ahb_queue.size() != 0)
        fail("bench: AHB busy when the reset starts");
      ahb_queue.push_back(edge_one);
    end

    // Exactly four edges sample rst_n low. New traffic stops after the first
    // cycle out of reset, and the requests then offered wait for the link.
    @(negedge clk);
    rst_n = 0;
    if (variant != 0) begin
      ahb_queue.push_back(edge_two);
      ahb_queue.push_back(edge_three);
    end

    wait_cycles(3);
    if (variant == 0) begin
      ahb_queue.push_back(first);
      ahb_queue.push_back(second);
    end
    @(negedge clk);
    rst_n = 1;
    if (!fab_snp_req_valid || !fab_fill_valid || !fab_snp_rsp_ready)
      fail("bench: fabric ports idle in the first cycle after reset");
    gen_snoops = 0;
    gen_fills = 0;
    gen_snoop_pct = 70;
    gen_fill_pct = 70;
    if (variant != 0) begin
      ahb_queue.push_back(first);
      ahb_queue.push_back(second);
    end

    // The chiplet drops its lines once the proxy is down
    wait_proxy_down();
    lnk_link_up = 0;
    while (!second.done)
      @(negedge clk);
    if (!first.error || second.error)
      fail("AHB probes after reset not answered ERROR then OKAY");
    if (variant != 0 && (!edge_one.done || edge_one.error || !edge_two.done || edge_two.error || !edge_three.error))
      fail("AHB probes at edges 1 to 3 of the reset not answered OKAY, OKAY, ERROR");

    // Probes at their edges: 1 to 3, then the first edge out of reset or the
    // next, and the first edge at which the AHB block is out of reset
    if (variant == 0 && (first.sampled_cycle != release_edge || second.sampled_cycle != release_edge + 2))
      fail($sformatf("bench: AHB probes sampled %0d and %0d edges after the release, 0 and 2 planned",
                     first.sampled_cycle - release_edge, second.sampled_cycle - release_edge));
    if (variant != 0 && (edge_one.sampled_cycle != reset_start || edge_two.sampled_cycle != reset_start + 1 ||
                         edge_three.sampled_cycle != reset_start + 2 || first.sampled_cycle != release_edge + 1))
      fail($sformatf("bench: AHB probes sampled at edges %0d, %0d, %0d of the reset and %0d after the release, 1, 2, 3 and 1 planned",
                     edge_one.sampled_cycle - reset_start + 1, edge_two.sampled_cycle - reset_start + 1,
                     edge_three.sampled_cycle - reset_start + 1, first.sampled_cycle - release_edge));

    bring_up(1 + below(20));
    rsp_ready_pct = 80;
    wait_quiet(500, "reset");
    check_registers();
    foreach (held[i])
      snoop_now(held[i], 1'(below(2)));
    gen_snoops = 1;
    gen_fills = 1;
  endtask

  task automatic run_reset();
    rtt_min = 4;
    rtt_max = 30;
    tx_grant = 2;
    tx_return_min = 4;
    tx_return_max = 30;
    power_up(4, 7);
    rsp_ready_pct = 80;
    gen_snoop_pct = 70;
    gen_fill_pct = 70;
    gen_hit_pct = 30;
    gen_victim_pct = 10;
    gen_inv_pct = 40;
    gen_pool_target = 64;
    gen_snoops = 1;
    gen_fills = 1;

    for (int round = 0; round < 3; round++) begin
      wait_cycles(200 + below(300));
      reset_now(round % 2, 0, 1);
      wait_cycles(50);
    end

    // Back to back: the second reset starts at once, or during the walk
    wait_cycles(200 + below(100));
    reset_now(0, 1 + below(4));
    wait_cycles(200 + below(100));
    reset_now(0, 8 + below(INIT_CYCLES));
    wait_cycles(50);

    // Link failure outside reset
    wait_cycles(300);
    @(negedge clk);
    lnk_link_up = 0;
    wait_cycles(10);
    gen_snoops = 0;
    gen_fills = 0;
    ahb_read(12'(REG_STATUS), 32'h0000_0007);
    wait_cycles(20);
    reset_now(0);
    wait_cycles(400);
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(3000, "reset");
    check_registers();
  endtask

  // lnk_link_up low at the edges first_low to last_low, counted from R, the
  // first edge that samples rst_n high, and high at every other edge, around
  // a reset of four edges (R-4 to R-1) taken with the link active and idle.
  // Interface section 4.3: lnk_proxy_up rises once the walk has ended when
  // lnk_link_up is sampled low at R-1 or later, and stays low otherwise until
  // lnk_link_up is next sampled low.
  task automatic link_reset_case(int first_low, int last_low);
    bit    expect_up = last_low >= -1;
    string name = $sformatf("link_reset: lnk_link_up low at edges R%s%0d to R%s%0d",
                            first_low < 0 ? "-" : "+", first_low < 0 ? -first_low : first_low,
                            last_low < 0 ? "-" : "+", last_low < 0 ? -last_low : last_low);
    int    waited;

    wait_quiet(500, name);
    if (!active)
      fail({"bench: link not active before the reset of ", name});

    // Values for edge number e are driven at the falling edge ahead of it
    for (int e = -4; e <= (last_low + 1 > 0 ? last_low + 1 : 0); e++) begin
      @(negedge clk);
      rst_n = e >= 0;
      lnk_link_up = !(e >= first_low && e <= last_low);
    end

    if (expect_up) begin
      while (!lnk_proxy_up || reset_edge < RESET_EDGE) begin
        @(negedge clk);
        if (cycle - release_edge > INIT_CYCLES + 40) begin
          fail($sformatf("%s: lnk_proxy_up not raised %0d cycles after reset", name, cycle - release_edge));
          finish_run();
        end
      end
    end else begin
      // Watched for as long as the case above allows, and more
      while (cycle - release_edge <= 2 * INIT_CYCLES + 100) begin
        @(negedge clk);
        if (lnk_proxy_up && reset_edge > RESET_EDGE) begin
          fail($sformatf("%s: lnk_proxy_up raised %0d cycles after reset", name, cycle - release_edge));
          finish_run();
        end
      end
      // One low sample then brings the proxy up within a few cycles
      lnk_link_up = 0;
      @(negedge clk);
      lnk_link_up = 1;
      for (waited = 0; !lnk_proxy_up; waited++) begin
        if (waited > 8) begin
          fail($sformatf("%s: lnk_proxy_up not raised %0d cycles after one low sample of lnk_link_up", name, waited));
          finish_run();
        end
        @(negedge clk);
      end
    end

    // lnk_link_up is already high: the link comes up with its 16 receive credits
    for (waited = 0; !(active && rx_pulses >= RX_CREDITS && fab_snp_req_ready && fab_fill_ready); waited++) begin
      if (waited > RX_CREDITS + 12) begin
        fail($sformatf("%s: link not up with 16 receive credits and ready %0d cycles after lnk_proxy_up (%0d credits)",
                       name, waited, rx_pulses));
        finish_run();
      end
      @(negedge clk);
    end
    check_registers();
  endtask

  task automatic run_link_reset();
    tx_grant = 4;
    if (!active)
      power_up(4, 7);
    // A low sample from the last edge of the reset on, in the cases of
    // interface section 4.3: low at R-1 alone, through the reset up to R-1,
    // R, R+1 or R+2, and at R+2 or R+3 alone
    link_reset_case(-1, -1);
    link_reset_case(-4, 2);
    link_reset_case(-4, -1);
    link_reset_case(-4, 0);
    link_reset_case(-4, 1);
    link_reset_case(2, 2);
    link_reset_case(3, 3);
    // Low only before the last edge of the reset: the proxy stays down
    link_reset_case(-3, -2);
    // A few traffic cycles to show that the link carries messages
    gen_snoop_pct = 50;
    gen_fill_pct = 50;
    gen_hit_pct = 30;
    gen_pool_target = 32;
    gen_snoops = 1;
    gen_fills = 1;
    wait_cycles(300);
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(2000, "link_reset");
    check_registers();
  endtask

  // Link answers that the tracker must drop
  task automatic stray(logic [127:0] data);
    Answer answer = new;
    answer.stray = 1;
    answer.duplicate = 0;
    answer.data = data;
    answer.due = 0;
    answers.push_back(answer);
  endtask

  function automatic logic [127:0] rx_message(int type_code, int entry);
    logic [127:0] data = random128();
    data[1:0] = 2'(type_code);
    data[15:8] = 8'(entry);
    return data;
  endfunction

  task automatic run_stray();
    logic [39:0] lines[9];
    int          back_inv_entry;
    int          snoop_entry;
    int          free_entry;

    rtt_min = 6;
    rtt_max = 6;
    tx_grant = 32;
    power_up(6, 2);

    // A victim and a forwarded snoop, both held on the link
    hold_all = 1;
    for (int tag = 0; tag < 9; tag++) begin
      lines[tag] = line_in(3, 1, 99, 100 + tag);
      fill_now(lines[tag], FILL_SHARED);
    end
    wait_directed(200);
    snoop_now(lines[3], 0);
    wait_directed(200);
    wait_cycles(40);
    back_inv_entry = -1;
    snoop_entry = -1;
    for (int e = 0; e < 256; e++)
      if (out_valid[e]) begin
        if (out_type[e] == TX_BACK_INV)
          back_inv_entry = e;
        else
          snoop_entry = e;
      end
    if (back_inv_entry < 0 || snoop_entry < 0) begin
      fail("stray: victim or forwarded snoop not on the link");
      return;
    end
    free_entry = 255;
    while (out_valid[free_entry])
      free_entry--;

    stray(rx_message(1, free_entry));
    stray(rx_message(2, snoop_entry));
    stray(rx_message(1, back_inv_entry));
    stray(rx_message(0, snoop_entry));
    stray(rx_message(3, back_inv_entry));
    wait_cycles(40);
    ahb_read(12'(REG_STATUS));
    ahb_read(12'(REG_RX_ERRORS));

    // The back-invalidate's entry is still live
    snoop_now(lines[0], 0);
    wait_cycles(40);

    // Clear RX_ERROR, then a good answer followed at once by its copy
    ahb_write(12'(REG_STATUS), 32'hFFFF_FFF7);
    ahb_read(12'(REG_STATUS));
    ahb_write(12'(REG_STATUS), 32'h0000_0008);
    ahb_read(12'(REG_STATUS));
    foreach (answers[i])
      if (!answers[i].stray)
        answers[i].duplicate = 1;
    hold_all = 0;
    wait_quiet(500, "stray");
    check_registers();

    // A duplicate on a live line, and a type 0 for a free entry
    duplicate_next = 2;
    snoop_now(lines[5], 1);
    snoop_now(lines[6], 0);
    wait_quiet(500, "stray");
    stray(rx_message(0, 7));
    wait_quiet(500, "stray");
    check_registers();
    snoop_now(lines[0], 0);
    snoop_now(lines[5], 0);
    wait_quiet(500, "stray");
    check_registers();
  endtask

  // FORWARD_ALL toggled under traffic
  task automatic run_forward_all();
    rtt_min = 4;
    rtt_max = 24;
    tx_grant = 4;
    tx_return_min = 10;
    tx_return_max = 40;
    power_up(6, 4);
    rsp_ready_pct = 90;
    gen_snoop_pct = 50;
    gen_fill_pct = 40;
    gen_hit_pct = 10;
    gen_victim_pct = 10;
    gen_inv_pct = 40;
    gen_pool_target = 128;
    gen_snoops = 1;
    gen_fills = 1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(250 + below(100));
      ahb_write(12'(REG_CTRL), round % 2 == 0 ? 32'h0000_0001 : 32'hFFFF_FFFE);
      ahb_read(12'(REG_CTRL));
      ahb_read(12'(REG_STATUS), 32'hFFFF_FF0F);
    end
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(2000, "forward_all");
    check_registers();
  endtask

  // Every register, error responses and cycles that start no transfer
  task automatic run_ahb();
    logic [11:0] unlisted[7] = '{12'h024, 12'h028, 12'h100, 12'hFFC, 12'h002, 12'h005, 12'h804};
    AhbOp op;
    rtt_min = 5;
    rtt_max = 5;
    tx_grant = 8;
    power_up(5, 0);
    check_registers();

    ahb_write(12'(REG_CTRL), 32'hFFFF_FFFF);
    ahb_read(12'(REG_CTRL));
    ahb_write(12'(REG_CTRL), 32'h0000_0000);
    ahb_read(12'(REG_CTRL));
    for (int address = 0; address <= REG_BACK_INVS; address += 4)
      if (address != REG_CTRL)
        ahb_write(12'(address), random32());
    check_registers();

    // Size and address errors, with no effect
    ahb_write(12'(REG_CTRL), 32'h1, 3'd1);
    ahb_write(12'(REG_CTRL), 32'h1, 3'd0);
    ahb_write(12'(REG_CTRL), 32'h1, 3'd3);
    ahb_read(12'(REG_ID), '1, 3'd1);
    ahb_read(12'(REG_STATUS), '1, 3'd4);
    foreach (unlisted[i])
      ahb_read(unlisted[i]);
    ahb_write(12'h006, 32'h1);
    ahb_write(12'h024, 32'h1);
    ahb_read(12'(REG_CTRL));

    // Cycles that are no transfer
    op = new(1, 12'(REG_CTRL), 32'h1);
    op.trans = 2'b00;
    ahb_do(op);
    op = new(1, 12'(REG_CTRL), 32'h1);
    op.trans = 2'b01;
    ahb_do(op);
    op = new(1, 12'(REG_CTRL), 32'h1);
    op.select = 0;
    ahb_do(op);
    ahb_read(12'(REG_CTRL));
    op = new(0, 12'h030, '0);
    op.stall_cycles = 2;
    ahb_do(op);
    op = new(1, 12'(REG_CTRL), 32'h1);
    op.stall_cycles = 1;
    ahb_do(op);
    ahb_read(12'(REG_CTRL));

    // Back-to-back transfers, sequential type included
    for (int i = 0; i < 12; i++) begin
      op = new(i % 3 == 0, 12'(4 * below(10)), random32(), i % 5 == 4 ? 3'd1 : 3'd2);
      op.trans = i % 2 ? 2'b11 : 2'b10;
      if (op.write && op.address != REG_CTRL && op.address != REG_STATUS)
        op.address = 12'(REG_ID);
      if (op.write && op.address == REG_STATUS)
        op.wdata[3] = 0;
      op.check = !op.write && op.address != REG_CTRL;
      ahb_queue.push_back(op);
    end
    wait_quiet(200, "ahb");

    // Counters after some traffic
    ahb_write(12'(REG_CTRL), 32'h0);
    for (int i = 0; i < 20; i++) begin
      fill_now(line_in(i % 4, i % 2, i, 5), i % 4 == 3 ? FILL_EVICT : FILL_SHARED);
      snoop_now(line_in(i % 4, i % 2, i, 5 + (i % 3)), i % 2);
    end
    wait_quiet(500, "ahb");
    check_registers();
    stray(rx_message(1, 200));
    wait_quiet(200, "ahb");
    check_registers();
    ahb_write(12'(REG_STATUS), 32'h0000_0008);
    check_registers();
  endtask

  // -------------------------------------------------------------------------
  // Back-invalidate queue and forward FIFO
  // -------------------------------------------------------------------------

  // Waits until both ready outputs named have been low for 16 cycles
  task automatic wait_ready_low(bit snoop_side, bit fill_side, int limit, string name);
    int low_run = 0;
    for (int waited = 0; low_run < 16; waited++) begin
      @(negedge clk);
      if ((snoop_side && fab_snp_req_ready) || (fill_side && fab_fill_ready))
        low_run = 0;
      else
        low_run++;
      if (waited > limit) begin
        fail($sformatf("%s: fabric queues not full %0d cycles after the link stopped", name, limit));
        return;
      end
    end
  endtask

  // Measures gaps while the fills queued last, counting the gaps still
  // open when the window closes
  task automatic measure_window(int limit);
    fill_gap_max = 0;
    response_gap_max = 0;
    last_fill_accept = cycle;
    last_response = cycle;
    measure_turns = 1;
    for (int waited = 0; direct_fill_line.size() > 4 && waited < limit; waited++)
      @(negedge clk);
    measure_turns = 0;
    if (int'(cycle - last_fill_accept) > fill_gap_max)
      fill_gap_max = int'(cycle - last_fill_accept);
    if (int'(cycle - last_response) > response_gap_max)
      response_gap_max = int'(cycle - last_response);
  endtask

  task automatic fill_set(int slice_number, int bank, int row, int kind);
    for (int tag = 1; tag <= 8; tag++)
      fill_now(line_in(slice_number, bank, row, tag), kind);
  endtask

  // Fills that hit the tags pass a full forward FIFO
  task automatic run_fill_pass();
    int          snoop_row;
    int          rows[2];
    logic [39:0] lines[16];

    rtt_min = 8;
    rtt_max = 8;
    tx_grant = 0;
    power_up(6, 2);
    snoop_row = below(256);
    rows[0] = below(128);
    rows[1] = 128 + below(128);
    fill_set(0, 0, snoop_row, FILL_EXCLUSIVE);
    for (int index = 0; index < 16; index++) begin
      lines[index] = line_in(0, 1, rows[index / 8], 1 + index % 8);
      fill_now(lines[index], FILL_SHARED);
    end
    wait_directed(200);
    wait_quiet(500, "fill_pass");

    // With no transmit credit, snoop hits on bank 0 fill the tracker's
    // transmit queue, the forward FIFO, the bank queue and the snoop queue.
    for (int tag = 1; tag <= 8; tag++)
      gen_lines.push_back(line_in(0, 0, snoop_row, tag));
    gen_snoop_pct = 100;
    gen_inv_pct = 0;
    gen_snoops = 1;
    wait_ready_low(1, 0, 400, "fill_pass");
    gen_snoops = 0;
    $display("fill_pass: %0d forwarded snoops held without transmit credits", snoops.num());

    // One fill every other cycle, the rate of bank 1: the fill queue has
    // space at every edge, so each fill is taken at its first offer.
    for (int index = 0; index < 16; index++) begin
      fill_now(lines[index], FILL_EXCLUSIVE);
      for (int step = 0; step < 2; step++) begin
        @(negedge clk);
        if (!fab_fill_ready)
          fail($sformatf("fill_pass: fab_fill_ready low with %0d of 16 fills offered", index + 1));
      end
      if (fill_loaded)
        fail($sformatf("fill_pass: fill %0d not taken at the first edge at which it was offered", index));
    end

    grant_tx(32);
    wait_quiet(1000, "fill_pass");
    check_registers();
    foreach (lines[i])
      snoop_now(lines[i], 1'(below(2)));
    wait_quiet(500, "fill_pass");
    check_registers();
  endtask

  // Full sets on bank 0 of slice 0 for a stream of victims
  task automatic full_sets(int bank, output int rows[4]);
    for (int index = 0; index < 4; index++) begin
      rows[index] = 64 * index + below(64);
      fill_set(0, bank, rows[index], FILL_EXCLUSIVE);
    end
    wait_directed(200);
  endtask

  // Victims every other cycle beside a forwarded snoop
  task automatic run_turns_victims();
    int          rows[4];
    logic [39:0] probe;
    int          alone;
    int          pairs;

    rtt_min = 32;
    rtt_max = 32;
    tx_grant = 64;
    power_up(6, 3);
    full_sets(0, rows);
    probe = line_in(0, 1, below(256), 1);
    fill_now(probe, FILL_EXCLUSIVE);
    wait_directed(200);
    wait_quiet(500, "turns_victims");

    // The snoop alone, on both cycle parities
    measure_forward = 1;
    forward_latency_max = 0;
    for (int count = 0; count < 4; count++) begin
      wait_cycles(1 + count % 2);
      snoop_now(probe, 0);
      wait_quiet(200, "turns_victims");
    end
    alone = forward_latency_max;

    // At most one back-invalidate is sent ahead of the snoop, and grants to
    // one slice come every other cycle, so the snoop is answered within two
    // grants (4 cycles) of its time alone. Bank 0 takes a fill every other
    // cycle, and a victim waits for the snoop's grant at most once.
    forward_latency_max = 0;
    for (int index = 0; index < 96; index++)
      fill_now(line_in(0, 0, rows[index % 4], 9 + index), FILL_EXCLUSIVE);
    wait_cycles(20);
    fork
      measure_window(400);
      for (int count = 0; count < 4; count++) begin
        wait_cycles(30 + below(4));
        snoop_now(probe, 0);
      end
    join
    wait_quiet(2000, "turns_victims");
    measure_forward = 0;
    $display("turns_victims: forwarded snoop answered in %0d cycles alone, %0d beside the victims (bound %0d); fills taken every %0d cycles at most (bound 4)",
             alone, forward_latency_max, alone + 4, fill_gap_max);
    if (forward_latency_max > alone + 4)
      fail($sformatf("turns_victims: forwarded snoop answered in %0d cycles beside the victims, %0d alone", forward_latency_max, alone));
    if (fill_gap_max > 4)
      fail($sformatf("turns_victims: %0d cycles between fills to full sets", fill_gap_max));
    check_registers();

    // Snoops to each new victim meet its back-invalidate at the forward port.
    // Forwarded snoops of the other slices take three grants in four, so
    // that victims wait in the queue and a snoop can overtake one.
    for (int slice_number = 1; slice_number < 4; slice_number++) begin
      fill_set(slice_number, slice_number % 2, rows[slice_number], FILL_SHARED);
      for (int tag = 1; tag <= 8; tag++)
        gen_lines.push_back(line_in(slice_number, slice_number % 2, rows[slice_number], tag));
    end
    wait_directed(200);
    wait_quiet(500, "turns_victims");
    snoop_first = 0;
    back_inv_first = 0;
    gen_snoop_pct = 100;
    gen_inv_pct = 0;
    gen_snoops = 1;
    for (int index = 0; index < 32; index++) begin
      fill_now(line_in(0, 0, rows[index % 4], 200 + index), FILL_EXCLUSIVE);
      for (int waited = 0; direct_fill_line.size() != 0 || fill_loaded; waited++) begin
        @(negedge clk);
        if (waited > 100) begin
          fail("turns_victims: fill to a full set not taken in 100 cycles");
          break;
        end
      end
      snoop_now(VICTIM_LINE, 1'(below(2)));
      if (index % 4 == 3)
        wait_cycles(below(20));
    end
    gen_snoops = 0;
    wait_quiet(2000, "turns_victims");
    pairs = snoop_first + back_inv_first;
    $display("turns_victims: %0d snoops forwarded ahead of their line's back-invalidate, %0d behind it", snoop_first, back_inv_first);
    if (pairs == 0)
      fail("turns_victims: no snoop met its line's back-invalidate");
    check_registers();
  endtask

  // Forwarded snoops every other cycle beside victims, FORWARD_ALL set
  task automatic run_turns_snoops();
    int rows[4];

    rtt_min = 32;
    rtt_max = 32;
    tx_grant = 64;
    power_up(6, 4);
    full_sets(1, rows);
    wait_quiet(500, "turns_snoops");
    ahb_write(12'(REG_CTRL), 32'h1);
    wait_cycles(FA_AFTER + 2);

    // Each queue is served at least at every second grant while both hold
    // a message, and grants come every other cycle: a snoop answer and a
    // fill leave at least every 4 cycles.
    for (int index = 0; index < 64; index++)
      gen_lines.push_back(line_in(0, 0, below(256), 100 + below(1000)));
    gen_snoop_pct = 100;
    gen_inv_pct = 0;
    gen_snoops = 1;
    wait_cycles(60);
    for (int index = 0; index < 64; index++)
      fill_now(line_in(0, 1, rows[index % 4], 9 + index), FILL_EXCLUSIVE);
    wait_cycles(40);
    measure_window(400);
    gen_snoops = 0;
    $display("turns_snoops: snoop answers every %0d cycles and fills every %0d cycles at most (bound 4 each)",
             response_gap_max, fill_gap_max);
    if (response_gap_max > 4)
      fail($sformatf("turns_snoops: %0d cycles between answers of forwarded snoops", response_gap_max));
    if (fill_gap_max > 4)
      fail($sformatf("turns_snoops: %0d cycles between fills to full sets", fill_gap_max));
    wait_quiet(3000, "turns_snoops");
    ahb_write(12'(REG_CTRL), 32'h0);
    check_registers();
  endtask

  // Both queues of one slice full while the link gives no transmit credit
  task automatic fill_queues(string name);
    int slice_number = below(4);
    int rows[2];
    int snoop_row = below(256);
    int unsent = 0;

    rtt_min = 6;
    rtt_max = 24;
    tx_grant = 0;
    power_up(6, 2);
    rows[0] = below(128);
    rows[1] = 128 + below(128);
    fill_set(slice_number, 0, rows[0], FILL_EXCLUSIVE);
    fill_set(slice_number, 0, rows[1], FILL_EXCLUSIVE);
    fill_set(slice_number, 1, snoop_row, FILL_SHARED);
    wait_directed(200);
    wait_quiet(500, name);

    for (int tag = 1; tag <= 8; tag++)
      gen_lines.push_back(line_in(slice_number, 1, snoop_row, tag));
    gen_snoop_pct = 100;
    gen_inv_pct = 0;
    gen_snoops = 1;
    for (int index = 0; index < 64; index++)
      fill_now(line_in(slice_number, 0, rows[index % 2], 9 + index), FILL_EXCLUSIVE);
    wait_ready_low(1, 1, 600, name);
    gen_snoops = 0;
    foreach (shadow.live[i])
      unsent += int'(shadow.live[i].victim && shadow.live[i].tracker < 0);
    $display("%s: slice %0d holds %0d forwarded snoops and %0d victims without transmit credits", name,
             slice_number, snoops.num(), unsent);
  endtask

  task automatic run_queues_full();
    fill_queues("queues_full");
    grant_tx(64);
    wait_directed(1000);
    wait_quiet(2000, "queues_full");
    check_registers();
    foreach (victims[i])
      snoop_now(victims[i], 1'(below(2)));
    wait_quiet(1000, "queues_full");
    check_registers();
  endtask

  task automatic run_queues_reset();
    fill_queues("queues_reset");
    direct_fill_line.delete();
    direct_fill_kind.delete();
    gen_lines.delete();
    tx_grant = 32;
    rsp_ready_pct = 80;
    gen_hit_pct = 30;
    gen_victim_pct = 10;
    gen_inv_pct = 40;
    gen_pool_target = 64;
    gen_fills = 1;
    gen_snoops = 1;
    reset_now(1);
    wait_cycles(600);
    gen_snoops = 0;
    gen_fills = 0;
    wait_quiet(3000, "queues_reset");
    check_registers();
  endtask

  // -------------------------------------------------------------------------
  // Start
  // -------------------------------------------------------------------------

  initial begin
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) ^ (64'(test.len()) << 32);
    for (int i = 0; i < test.len(); i++)
      rng_state = (rng_state << 5) ^ (rng_state >> 3) ^ 64'(test[i]);
    max_cycles = 60000;

    shadow = new;
    next_txn = 1;
    rst_low_run = 0;
    reset_start = 0;
    release_edge = 0;
    ahb_ok_edge = NEVER;
    lag = 1;
    resets = 0;
    reset_edge = 1;
    power_start = 0;
    power_edge = 0;
    ready_lag = 1;
    ahb_lag = 1;
    was_active = 0;
    active = 0;
    inactive_run = 0;
    was_proxy_up = 0;
    rx_credits = 0;
    rx_pulses = 0;
    tx_held = 0;
    tx_to_give = 0;
    tx_grant_from = 0;
    tx_grant = 32;
    tx_return_min = 0;
    tx_return_max = 0;
    rtt_min = 8;
    rtt_max = 8;
    hold_eb = 0;
    hold_all = 0;
    duplicate_next = 0;
    tx_seen = 0;
    last_tx = 0;
    snp_loaded = 0;
    snp_data = '0;
    snp_expect = EXPECT_NONE;
    snp_from_case = 0;
    fill_loaded = 0;
    fill_data = '0;
    fill_from_case = 0;
    fill_victim_valid = 0;
    fill_victim = '0;
    rsp_hold_check = 0;
    rsp_previous = '0;
    rsp_ready_pct = 100;
    rsp_block_until = 0;
    fill_stall_run = 0;
    gen_snoops = 0;
    gen_fills = 0;
    gen_snoop_pct = 0;
    gen_fill_pct = 0;
    gen_hit_pct = 0;
    gen_victim_pct = 0;
    gen_inv_pct = 50;
    gen_pool_target = 0;
    window_on = 0;
    window_cycles = 0;
    window_snoops = 0;
    window_fills = 0;
    measure_latency = 0;
    latency_max = 0;
    latency_count = 0;
    measure_turns = 0;
    measure_forward = 0;
    forward_latency_max = 0;
    last_fill_accept = 0;
    last_response = 0;
    fill_gap_max = 0;
    response_gap_max = 0;
    snoop_first = 0;
    back_inv_first = 0;
    case_victim_check = 0;
    case_on = 0;
    case_index = 0;
    case_unaccepted = 0;
    case_last_accept = 0;
    case_ctrl_sent = 0;
    case_count = 0;
    ahb_current = null;
    ahb_data_phase = null;
    ahb_error_first = 0;
    reset_model();

    rst_n = 0;
    lnk_link_up = 0;
    fab_snp_req_valid = 0;
    fab_snp_req_data = '0;
    fab_fill_valid = 0;
    fab_fill_data = '0;
    fab_snp_rsp_ready = 0;
    lnk_tx_credit = 0;
    lnk_rx_valid = 0;
    lnk_rx_data = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    bus_stall = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Runs joined by '+' follow one another in one simulation
    begin
      string names[$];
      int    start = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == "+") begin
          names.push_back(test.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[index]) begin
        string name;
        name = names[index];
        if (index != 0)
          clear_knobs();
        case (name)
          "workload":      run_workload();
          "latency":       run_latency();
          "evict_full":    run_evict_full();
          "backpressure":  run_backpressure();
          "double_free":   run_case("double_free");
          "victims":       begin
                             run_case("victims");
                             play("aliases", 4000);
                             wait_quiet(2000, "aliases");
                             check_case_victims("aliases");
                             check_registers();
                           end
          "same_bank":     run_same_bank();
          "reset":         run_reset();
          "link_reset":    run_link_reset();
          "stray":         run_stray();
          "forward_all":   run_forward_all();
          "ahb":           run_ahb();
          "fill_pass":     run_fill_pass();
          "turns_victims": run_turns_victims();
          "turns_snoops":  run_turns_snoops();
          "queues_full":   run_queues_full();
          "queues_reset":  run_queues_reset();
          default:         fail({"unknown run ", name});
        endcase
      end
    end
    finish_run();
  end

endmodule
