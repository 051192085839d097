// ---------------------------------------------------------------------------
// cxp_top_request.sv  Fabric queues, bank ordering and request buses
// ---------------------------------------------------------------------------

module cxp_top_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        accept_enable,

  // Reserved request bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        fab_snp_req_valid,
  output logic        fab_snp_req_ready,
  input  logic [95:0] fab_snp_req_data,
  input  logic        fab_fill_valid,
  output logic        fab_fill_ready,
  input  logic [63:0] fab_fill_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        snoop_accepted,
  output logic        fill_accepted,

  input  logic [7:0]  credit_return,

  output logic [3:0]  snp_valid,
  output logic [37:0] snp_addr,
  output logic        snp_inv,
  output logic [23:0] snp_txn,
  output logic [11:0] snp_src,
  output logic [3:0]  upd_valid,
  output logic [37:0] upd_addr,
  output logic [1:0]  upd_kind,
  output logic        upd_older
);

  localparam int DEPTH       = 4;
  localparam int BANKS       = 8;
  localparam int SNOOP_WIDTH = 77;
  localparam int FILL_WIDTH  = 42;

  // -------------------------------------------------------------------------
  // Incoming requests
  // -------------------------------------------------------------------------

  logic                   snoop_push;
  logic                   fill_push;
  logic [SNOOP_WIDTH-1:0] snoop_in;
  logic [FILL_WIDTH-1:0]  fill_in;

  assign snoop_push = fab_snp_req_valid & fab_snp_req_ready;
  assign fill_push  = fab_fill_valid & fab_fill_ready;

  // Stored fields only: {src, txn, inv, addr} and {kind, addr}
  assign snoop_in = {fab_snp_req_data[83:72], fab_snp_req_data[71:48], fab_snp_req_data[40], fab_snp_req_data[39:0]};
  assign fill_in  = {fab_fill_data[41:40], fab_fill_data[39:0]};

  // -------------------------------------------------------------------------
  // Queue state
  // -------------------------------------------------------------------------

  // Entries leave out of order, so each queue keeps age relations instead of
  // pointers. For entry i, bit j of a row names entry j of the queue given:
  //   *_older   j was accepted before i (same queue)
  //   *_waits   j is older and on the same bank, so i must not pass it
  // Bits are set when i is written and cleared when j leaves.

  logic [DEPTH-1:0][SNOOP_WIDTH-1:0] snoop_entry;
  logic [DEPTH-1:0]                  snoop_valid;
  logic [2:0]                        snoop_count;
  logic [DEPTH-1:0][DEPTH-1:0]       snoop_older;
  logic [DEPTH-1:0][DEPTH-1:0]       snoop_waits_snoop;
  logic [DEPTH-1:0][DEPTH-1:0]       snoop_waits_fill;
  logic [DEPTH-1:0][2:0]             snoop_slot_bank;
  logic [DEPTH-1:0][BANKS-1:0]       snoop_slot_lane;

  logic [DEPTH-1:0][FILL_WIDTH-1:0]  fill_entry;
  logic [DEPTH-1:0]                  fill_valid;
  logic [2:0]                        fill_count;
  logic [DEPTH-1:0][DEPTH-1:0]       fill_older;
  logic [DEPTH-1:0][DEPTH-1:0]       fill_waits_fill;
  logic [DEPTH-1:0][DEPTH-1:0]       fill_waits_snoop;
  logic [DEPTH-1:0][2:0]             fill_slot_bank;
  logic [DEPTH-1:0][BANKS-1:0]       fill_slot_lane;

  logic [DEPTH-1:0]                  snoop_push_slot;
  logic [DEPTH-1:0]                  fill_push_slot;
  logic [DEPTH-1:0]                  snoop_pick;
  logic [DEPTH-1:0]                  fill_pick;

  // Lowest free slot
  always_comb begin
    snoop_push_slot = '0;
    fill_push_slot  = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (~snoop_valid[slot])
        snoop_push_slot = DEPTH'(snoop_push) << slot;
      if (~fill_valid[slot])
        fill_push_slot = DEPTH'(fill_push) << slot;
    end
  end

  // -------------------------------------------------------------------------
  // Issue decision
  // -------------------------------------------------------------------------

  // credit_one and credit_two are registered beside the count, so the issue
  // decision starts from flops.
  logic [BANKS-1:0][2:0] credit;
  logic [BANKS-1:0]      credit_one;
  logic [BANKS-1:0]      credit_two;

  // Bank index {slice, set bank} = {LA[1:0], LA[2]}
  function automatic logic [2:0] bank_of(input logic [2:0] address);
    return {address[1:0], address[2]};
  endfunction

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] candidate, input logic [DEPTH-1:0][DEPTH-1:0] older);
    logic [DEPTH-1:0] result;
    for (int slot = 0; slot < DEPTH; slot++) begin
      result[slot] = candidate[slot] & ~|(older[slot] & candidate);
    end
    return result;
  endfunction

  logic [DEPTH-1:0] snoop_free;
  logic [DEPTH-1:0] snoop_alone;
  logic [DEPTH-1:0] snoop_paired;
  logic [DEPTH-1:0] snoop_pick_alone;
  logic [DEPTH-1:0] fill_free;
  logic [DEPTH-1:0] fill_alone;
  logic [DEPTH-1:0] fill_paired;
  logic [DEPTH-1:0] fill_pick_alone;

  // An entry goes alone when nothing older on its bank is left in either
  // queue. It goes paired, behind the other queue's pick on the same bank in
  // the same cycle, when that pick is all it waits for and the bank has two
  // credits. Picks that go alone are on different banks, and at most one
  // queue pairs in a cycle.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_free[slot]  = snoop_valid[slot] & ~|snoop_waits_snoop[slot];
      fill_free[slot]   = fill_valid[slot] & ~|fill_waits_fill[slot];
      snoop_alone[slot] = snoop_free[slot] & ~|snoop_waits_fill[slot] & |(credit_one & snoop_slot_lane[slot]);
      fill_alone[slot]  = fill_free[slot] & ~|fill_waits_snoop[slot] & |(credit_one & fill_slot_lane[slot]);
    end
  end

  assign snoop_pick_alone = oldest(snoop_alone, snoop_older);
  assign fill_pick_alone  = oldest(fill_alone, fill_older);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_paired[slot] = snoop_free[slot] & |snoop_waits_fill[slot] & ~|(snoop_waits_fill[slot] & ~fill_pick_alone)
                         & |(credit_two & snoop_slot_lane[slot]);
      fill_paired[slot]  = fill_free[slot] & |fill_waits_snoop[slot] & ~|(fill_waits_snoop[slot] & ~snoop_pick_alone)
                         & |(credit_two & fill_slot_lane[slot]);
    end
  end

  logic snoop_issue;
  logic fill_issue;
  logic snoop_after_fill;

  assign snoop_pick       = |snoop_pick_alone ? snoop_pick_alone : oldest(snoop_paired, snoop_older);
  assign fill_pick        = |fill_pick_alone ? fill_pick_alone : oldest(fill_paired, fill_older);
  assign snoop_issue      = |snoop_pick;
  assign fill_issue       = |fill_pick;
  assign snoop_after_fill = ~|snoop_pick_alone;

  // Picked entries
  logic [SNOOP_WIDTH-1:0] snoop_issue_entry;
  logic [FILL_WIDTH-1:0]  fill_issue_entry;

  always_comb begin
    snoop_issue_entry = '0;
    fill_issue_entry  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_issue_entry = snoop_issue_entry | (snoop_entry[slot] & {SNOOP_WIDTH{snoop_pick[slot]}});
      fill_issue_entry  = fill_issue_entry | (fill_entry[slot] & {FILL_WIDTH{fill_pick[slot]}});
    end
  end

  // -------------------------------------------------------------------------
  // Snoop queue
  // -------------------------------------------------------------------------

  logic [2:0]       snoop_count_next;
  logic [DEPTH-1:0] snoop_new_older;
  logic [DEPTH-1:0] snoop_new_waits_snoop;
  logic [DEPTH-1:0] snoop_new_waits_fill;
  logic [DEPTH-1:0] snoop_entry_clock;

  assign snoop_count_next = snoop_count + {2'd0, snoop_push} - {2'd0, snoop_issue};

  // A fill accepted in the same cycle counts as older
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_new_older[slot]       = snoop_valid[slot] & ~snoop_pick[slot];
      snoop_new_waits_snoop[slot] = snoop_new_older[slot] & (snoop_slot_bank[slot] == bank_of(snoop_in[2:0]));
      snoop_new_waits_fill[slot]  = (fill_valid[slot] & ~fill_pick[slot] & (fill_slot_bank[slot] == bank_of(snoop_in[2:0])))
                                  | (fill_push_slot[slot] & (bank_of(fill_in[2:0]) == bank_of(snoop_in[2:0])));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_valid       <= '0;
      snoop_count       <= 3'd0;
      fab_snp_req_ready <= 1'b0;
    end else begin
      snoop_valid       <= (snoop_valid & ~snoop_pick) | snoop_push_slot;
      snoop_count       <= snoop_count_next;
      fab_snp_req_ready <= accept_enable & (snoop_count_next != 3'(DEPTH));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_snoop_slot
    logic [SNOOP_WIDTH-1:0] stored;

    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (snoop_push_slot[slot]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (snoop_entry_clock[slot])
    );

    logic [BANKS-1:0] lane;

    // The bank is also kept one-hot, which shortens the credit lookups
    always_ff @(posedge snoop_entry_clock[slot]) begin
      stored <= snoop_in;
      lane   <= BANKS'(1) << bank_of(snoop_in[2:0]);
    end

    assign snoop_entry[slot]     = stored;
    assign snoop_slot_bank[slot] = bank_of(stored[2:0]);
    assign snoop_slot_lane[slot] = lane;

    always_ff @(posedge clk) begin
      if (reset) begin
        snoop_older[slot]       <= '0;
        snoop_waits_snoop[slot] <= '0;
        snoop_waits_fill[slot]  <= '0;
      end else if (snoop_push_slot[slot]) begin
        snoop_older[slot]       <= snoop_new_older;
        snoop_waits_snoop[slot] <= snoop_new_waits_snoop;
        snoop_waits_fill[slot]  <= snoop_new_waits_fill;
      end else begin
        snoop_older[slot]       <= snoop_older[slot] & ~snoop_pick;
        snoop_waits_snoop[slot] <= snoop_waits_snoop[slot] & ~snoop_pick;
        snoop_waits_fill[slot]  <= snoop_waits_fill[slot] & ~fill_pick;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fill queue
  // -------------------------------------------------------------------------

  logic [2:0]       fill_count_next;
  logic [DEPTH-1:0] fill_new_older;
  logic [DEPTH-1:0] fill_new_waits_fill;
  logic [DEPTH-1:0] fill_new_waits_snoop;
  logic [DEPTH-1:0] fill_entry_clock;

  assign fill_count_next = fill_count + {2'd0, fill_push} - {2'd0, fill_issue};

  // A snoop accepted in the same cycle is younger, so only stored snoops count
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      fill_new_older[slot]       = fill_valid[slot] & ~fill_pick[slot];
      fill_new_waits_fill[slot]  = fill_new_older[slot] & (fill_slot_bank[slot] == bank_of(fill_in[2:0]));
      fill_new_waits_snoop[slot] = snoop_valid[slot] & ~snoop_pick[slot] & (snoop_slot_bank[slot] == bank_of(fill_in[2:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid     <= '0;
      fill_count     <= 3'd0;
      fab_fill_ready <= 1'b0;
    end else begin
      fill_valid     <= (fill_valid & ~fill_pick) | fill_push_slot;
      fill_count     <= fill_count_next;
      fab_fill_ready <= accept_enable & (fill_count_next != 3'(DEPTH));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fill_slot
    logic [FILL_WIDTH-1:0] stored;

    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_push_slot[slot]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (fill_entry_clock[slot])
    );

    logic [BANKS-1:0] lane;

    // The bank is also kept one-hot, which shortens the credit lookups
    always_ff @(posedge fill_entry_clock[slot]) begin
      stored <= fill_in;
      lane   <= BANKS'(1) << bank_of(fill_in[2:0]);
    end

    assign fill_entry[slot]     = stored;
    assign fill_slot_bank[slot] = bank_of(stored[2:0]);
    assign fill_slot_lane[slot] = lane;

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_older[slot]       <= '0;
        fill_waits_fill[slot]  <= '0;
        fill_waits_snoop[slot] <= '0;
      end else if (fill_push_slot[slot]) begin
        fill_older[slot]       <= fill_new_older;
        fill_waits_fill[slot]  <= fill_new_waits_fill;
        fill_waits_snoop[slot] <= fill_new_waits_snoop;
      end else begin
        fill_older[slot]       <= fill_older[slot] & ~fill_pick;
        fill_waits_fill[slot]  <= fill_waits_fill[slot] & ~fill_pick;
        fill_waits_snoop[slot] <= fill_waits_snoop[slot] & ~snoop_pick;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank credits
  // -------------------------------------------------------------------------

  logic [BANKS-1:0]      snoop_take;
  logic [BANKS-1:0]      fill_take;
  logic [BANKS-1:0][2:0] credit_next;
  logic [BANKS-1:0]      credit_one_next;
  logic [BANKS-1:0]      credit_two_next;

  always_comb begin
    snoop_take = '0;
    fill_take  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_take = snoop_take | (snoop_slot_lane[slot] & {BANKS{snoop_pick[slot]}});
      fill_take  = fill_take | (fill_slot_lane[slot] & {BANKS{fill_pick[slot]}});
    end
  end

  // The takes arrive late, so every outcome and its flags are formed from
  // the count first and the takes only select among them.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      case ({credit_return[bank], snoop_take[bank], fill_take[bank]})
        3'b001, 3'b010, 3'b111: begin
          credit_next[bank]     = credit[bank] - 3'd1;
          credit_one_next[bank] = (credit[bank] >= 3'd2);
          credit_two_next[bank] = (credit[bank] >= 3'd3);
        end
        3'b011: begin
          credit_next[bank]     = credit[bank] - 3'd2;
          credit_one_next[bank] = (credit[bank] >= 3'd3);
          credit_two_next[bank] = (credit[bank] >= 3'd4);
        end
        3'b100: begin
          credit_next[bank]     = credit[bank] + 3'd1;
          credit_one_next[bank] = 1'b1;
          credit_two_next[bank] = (credit[bank] != 3'd0);
        end
        default: begin
          credit_next[bank]     = credit[bank];
          credit_one_next[bank] = (credit[bank] != 3'd0);
          credit_two_next[bank] = (credit[bank] >= 3'd2);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        credit[bank]     <= 3'd4;
        credit_one[bank] <= 1'b1;
        credit_two[bank] <= 1'b1;
      end else begin
        credit[bank]     <= credit_next[bank];
        credit_one[bank] <= credit_one_next[bank];
        credit_two[bank] <= credit_two_next[bank];
      end
    end
  end

  // A slice never returns more credits than its bank queue holds, and the
  // flags follow the count. The checks are armed only by a reset held for
  // the minimum 4 cycles, because a shorter pulse from the random power-up
  // state of the reset pipeline leaves the credit registers unreset.
`ifndef SYNTHESIS
  localparam int RESET_CYCLES_MIN = 4;

  int unsigned reset_cycles = 0;
  bit          checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 0;
    end else if (reset_cycles < RESET_CYCLES_MIN) begin
      reset_cycles <= reset_cycles + 1;
    end

    if (reset && reset_cycles >= RESET_CYCLES_MIN - 1) begin
      checks_armed <= 1'b1;
    end

    // Once armed, every reset that reaches the unit lasts the minimum
    if (checks_armed && !reset && reset_cycles != 0) begin
      assert (reset_cycles >= RESET_CYCLES_MIN);
    end
  end
`endif

  // The process stays visible to synthesis, empty there, because removing it
  // renumbers the internal names of Yosys and changes the mapped top netlist.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
`ifndef SYNTHESIS
        if (checks_armed) begin
          assert (credit[bank] <= 3'd4);
          assert (credit_one[bank] == (credit[bank] != 3'd0));
          assert (credit_two[bank] == (credit[bank] >= 3'd2));
        end
`endif
      end
    end
  end

  // -------------------------------------------------------------------------
  // Broadcast buses
  // -------------------------------------------------------------------------

  logic snoop_bus_clock;
  logic update_bus_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_valid      <= 4'd0;
      upd_valid      <= 4'd0;
      upd_older      <= 1'b0;
      snoop_accepted <= 1'b0;
      fill_accepted  <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        snp_valid[slice] <= snoop_issue & (snoop_issue_entry[1:0] == 2'(slice));
        upd_valid[slice] <= fill_issue & (fill_issue_entry[1:0] == 2'(slice));
      end
      upd_older      <= snoop_issue & fill_issue & snoop_after_fill;
      snoop_accepted <= snoop_push;
      fill_accepted  <= fill_push;
    end
  end

  cxp_clock_gate u_snoop_bus_gate (
    .clk       (clk),
    .enable    (snoop_issue),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (snoop_bus_clock)
  );

  always_ff @(posedge snoop_bus_clock) begin
    snp_addr <= snoop_issue_entry[39:2];
    snp_inv  <= snoop_issue_entry[40];
    snp_txn  <= snoop_issue_entry[64:41];
    snp_src  <= snoop_issue_entry[76:65];
  end

  cxp_clock_gate u_update_bus_gate (
    .clk       (clk),
    .enable    (fill_issue),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (update_bus_clock)
  );

  always_ff @(posedge update_bus_clock) begin
    upd_addr <= fill_issue_entry[39:2];
    upd_kind <= fill_issue_entry[41:40];
  end

endmodule
