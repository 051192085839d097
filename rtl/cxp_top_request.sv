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

  logic [SNOOP_WIDTH-1:0] snoop_entry [DEPTH];
  logic [DEPTH-1:0]       snoop_valid;
  logic [1:0]             snoop_head;
  logic [1:0]             snoop_tail;
  logic [2:0]             snoop_count;

  logic [FILL_WIDTH-1:0]  fill_entry [DEPTH];
  logic [DEPTH-1:0]       fill_valid;
  logic [1:0]             fill_head;
  logic [1:0]             fill_tail;
  logic [2:0]             fill_count;

  // snoop_waits[i][j]: snoop entry i is younger than fill entry j on the same
  // bank. fill_waits[j][i] is the same relation seen from the fill queue.
  logic [DEPTH-1:0]       snoop_waits [DEPTH];
  logic [DEPTH-1:0]       fill_waits [DEPTH];

  logic [DEPTH-1:0]       snoop_push_slot;
  logic [DEPTH-1:0]       snoop_pop_slot;
  logic [DEPTH-1:0]       fill_push_slot;
  logic [DEPTH-1:0]       fill_pop_slot;
  logic [DEPTH-1:0]       snoop_head_slot;
  logic [DEPTH-1:0]       fill_head_slot;

  logic                   snoop_issue;
  logic                   fill_issue;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_head_slot[slot] = (snoop_head == 2'(slot));
      fill_head_slot[slot]  = (fill_head == 2'(slot));
      snoop_push_slot[slot] = snoop_push & (snoop_tail == 2'(slot));
      fill_push_slot[slot]  = fill_push & (fill_tail == 2'(slot));
    end
  end

  assign snoop_pop_slot = snoop_issue ? snoop_head_slot : '0;
  assign fill_pop_slot  = fill_issue ? fill_head_slot : '0;

  // -------------------------------------------------------------------------
  // Issue decision
  // -------------------------------------------------------------------------

  logic [SNOOP_WIDTH-1:0] snoop_head_entry;
  logic [FILL_WIDTH-1:0]  fill_head_entry;
  logic [2:0]             snoop_bank;
  logic [2:0]             fill_bank;
  logic                   snoop_head_valid;
  logic                   fill_head_valid;
  logic                   snoop_behind_other;
  logic                   snoop_behind_head;
  logic                   fill_behind_other;
  logic                   fill_behind_head;
  logic                   snoop_alone;
  logic                   fill_alone;

  logic [2:0]             credit [BANKS];
  logic [BANKS-1:0]       credit_one;
  logic [BANKS-1:0]       credit_two;

  assign snoop_head_entry = snoop_entry[snoop_head];
  assign fill_head_entry  = fill_entry[fill_head];
  assign snoop_head_valid = snoop_valid[snoop_head];
  assign fill_head_valid  = fill_valid[fill_head];

  // Bank index {slice, set bank} = {LA[1:0], LA[2]}
  assign snoop_bank = {snoop_head_entry[1:0], snoop_head_entry[2]};
  assign fill_bank  = {fill_head_entry[1:0], fill_head_entry[2]};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_one[bank] = (credit[bank] != 3'd0);
      credit_two[bank] = (credit[bank] >= 3'd2);
    end
  end

  assign snoop_behind_other = |(snoop_waits[snoop_head] & ~fill_head_slot);
  assign snoop_behind_head  = |(snoop_waits[snoop_head] & fill_head_slot);
  assign fill_behind_other  = |(fill_waits[fill_head] & ~snoop_head_slot);
  assign fill_behind_head   = |(fill_waits[fill_head] & snoop_head_slot);

  assign snoop_alone = snoop_head_valid & ~snoop_behind_other & credit_one[snoop_bank];
  assign fill_alone  = fill_head_valid & ~fill_behind_other & credit_one[fill_bank];

  // A head that waits only for the other head goes with it in the same cycle
  // when its bank has two credits, and upd_older tells the slice the order.
  assign snoop_issue = snoop_behind_head ? (fill_alone & snoop_head_valid & ~snoop_behind_other & credit_two[snoop_bank])
                                         : snoop_alone;
  assign fill_issue  = fill_behind_head ? (snoop_alone & fill_head_valid & ~fill_behind_other & credit_two[fill_bank])
                                        : fill_alone;

  // -------------------------------------------------------------------------
  // Snoop queue
  // -------------------------------------------------------------------------

  logic [2:0]       snoop_count_next;
  logic [DEPTH-1:0] snoop_new_waits;
  logic [DEPTH-1:0] snoop_entry_clock;

  assign snoop_count_next = snoop_count + {2'd0, snoop_push} - {2'd0, snoop_issue};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      snoop_new_waits[slot] = (fill_valid[slot] & ~fill_pop_slot[slot] & (fill_entry[slot][2:0] == snoop_in[2:0]))
                            | (fill_push_slot[slot] & (fill_in[2:0] == snoop_in[2:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_valid       <= '0;
      snoop_head        <= 2'd0;
      snoop_tail        <= 2'd0;
      snoop_count       <= 3'd0;
      fab_snp_req_ready <= 1'b0;
    end else begin
      snoop_valid       <= (snoop_valid & ~snoop_pop_slot) | snoop_push_slot;
      snoop_head        <= snoop_head + {1'b0, snoop_issue};
      snoop_tail        <= snoop_tail + {1'b0, snoop_push};
      snoop_count       <= snoop_count_next;
      fab_snp_req_ready <= accept_enable & (snoop_count_next != 3'(DEPTH));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_snoop_slot
    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (snoop_push_slot[slot]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (snoop_entry_clock[slot])
    );

    logic [SNOOP_WIDTH-1:0] stored;

    always_ff @(posedge snoop_entry_clock[slot]) begin
      stored <= snoop_in;
    end

    assign snoop_entry[slot] = stored;

    always_ff @(posedge clk) begin
      if (reset)
        snoop_waits[slot] <= '0;
      else if (snoop_push_slot[slot])
        snoop_waits[slot] <= snoop_new_waits;
      else
        snoop_waits[slot] <= snoop_waits[slot] & ~fill_pop_slot;
    end
  end

  // -------------------------------------------------------------------------
  // Fill queue
  // -------------------------------------------------------------------------

  logic [2:0]       fill_count_next;
  logic [DEPTH-1:0] fill_new_waits;
  logic [DEPTH-1:0] fill_entry_clock;

  assign fill_count_next = fill_count + {2'd0, fill_push} - {2'd0, fill_issue};

  // A snoop accepted in the same cycle is younger, so only stored snoops count
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      fill_new_waits[slot] = snoop_valid[slot] & ~snoop_pop_slot[slot] & (snoop_entry[slot][2:0] == fill_in[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid     <= '0;
      fill_head      <= 2'd0;
      fill_tail      <= 2'd0;
      fill_count     <= 3'd0;
      fab_fill_ready <= 1'b0;
    end else begin
      fill_valid     <= (fill_valid & ~fill_pop_slot) | fill_push_slot;
      fill_head      <= fill_head + {1'b0, fill_issue};
      fill_tail      <= fill_tail + {1'b0, fill_push};
      fill_count     <= fill_count_next;
      fab_fill_ready <= accept_enable & (fill_count_next != 3'(DEPTH));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fill_slot
    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_push_slot[slot]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (fill_entry_clock[slot])
    );

    logic [FILL_WIDTH-1:0] stored;

    always_ff @(posedge fill_entry_clock[slot]) begin
      stored <= fill_in;
    end

    assign fill_entry[slot] = stored;

    always_ff @(posedge clk) begin
      if (reset)
        fill_waits[slot] <= '0;
      else if (fill_push_slot[slot])
        fill_waits[slot] <= fill_new_waits;
      else
        fill_waits[slot] <= fill_waits[slot] & ~snoop_pop_slot;
    end
  end

  // -------------------------------------------------------------------------
  // Bank credits
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset)
        credit[bank] <= 3'd4;
      else
        credit[bank] <= credit[bank]
                      + {2'd0, credit_return[bank]}
                      - {2'd0, snoop_issue & (snoop_bank == 3'(bank))}
                      - {2'd0, fill_issue & (fill_bank == 3'(bank))};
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
        snp_valid[slice] <= snoop_issue & (snoop_head_entry[1:0] == 2'(slice));
        upd_valid[slice] <= fill_issue & (fill_head_entry[1:0] == 2'(slice));
      end
      upd_older      <= snoop_issue & fill_issue & snoop_behind_head;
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
    snp_addr <= snoop_head_entry[39:2];
    snp_inv  <= snoop_head_entry[40];
    snp_txn  <= snoop_head_entry[64:41];
    snp_src  <= snoop_head_entry[76:65];
  end

  cxp_clock_gate u_update_bus_gate (
    .clk       (clk),
    .enable    (fill_issue),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (update_bus_clock)
  );

  always_ff @(posedge update_bus_clock) begin
    upd_addr <= fill_head_entry[39:2];
    upd_kind <= fill_head_entry[41:40];
  end

endmodule
