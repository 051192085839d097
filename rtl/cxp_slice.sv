// ---------------------------------------------------------------------------
// cxp_slice.sv  Shadow tag slice with set read-modify-write pipeline
// ---------------------------------------------------------------------------

module cxp_slice #(
  parameter int EB_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        ready,
  input  logic        fwd_all,

  input  logic        snp_valid,
  input  logic [37:0] snp_addr,
  input  logic        snp_inv,
  input  logic [23:0] snp_txn,
  input  logic [11:0] snp_src,

  input  logic        upd_valid,
  input  logic [37:0] upd_addr,
  input  logic [1:0]  upd_kind,
  input  logic        upd_older,
  output logic [1:0]  credit,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [23:0] rsp_txn,
  output logic [11:0] rsp_src,

  output logic        fwd_req,
  input  logic        fwd_grant,
  output logic        fwd_kind,
  output logic [37:0] fwd_addr,
  output logic        fwd_inv,
  output logic [23:0] fwd_txn,
  output logic [11:0] fwd_src,
  output logic        fwd_eb_valid,
  output logic [5:0]  fwd_eb_index,

  input  logic        cmp_valid,
  input  logic [5:0]  cmp_eb_index,

  output logic        evt_forward,
  output logic        evt_local,
  output logic        evt_back_inv
);

  localparam int RSP_DEPTH = 4;
  localparam int FWD_DEPTH = 4;
  localparam int BIQ_DEPTH = 4;

  // Queued operation. The mode is {0, inv} for a snoop and the kind for an
  // update.
  typedef struct packed {
    logic        snoop;
    logic [28:0] tag;
    logic [7:0]  row;
    logic [1:0]  mode;
    logic [23:0] txn;
    logic [11:0] src;
  } op_t;

  typedef struct packed {
    logic [37:0] addr;
    logic        inv;
    logic [23:0] txn;
    logic [11:0] src;
    logic        eb_valid;
    logic [5:0]  eb_index;
  } fwd_t;

  typedef struct packed {
    logic [23:0] txn;
    logic [11:0] src;
  } rsp_t;

  localparam int OP_WIDTH = $bits(op_t);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset walk and bank slot
  // ---------------------------------------------------------------------------

  logic       ready_q;
  logic       walk;
  logic [7:0] walk_row;
  logic       parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q  <= 1'b0;
      walk_row <= 8'd0;
      parity   <= 1'b0;
    end
    else begin
      ready_q  <= ready_q | (walk_row == 8'hff);
      walk_row <= walk_row + 8'(walk);
      parity   <= ~parity;
    end
  end

  assign walk  = ~ready_q;
  assign ready = ready_q;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  op_t        snoop_op;
  op_t        update_op;
  logic [1:0] snoop_here;
  logic [1:0] update_here;
  logic [1:0] update_first;
  logic [1:0] push_first;
  logic [1:0] push_second;
  op_t [1:0]  first_op;
  op_t [1:0]  second_op;

  assign snoop_op.snoop  = 1'b1;
  assign snoop_op.tag    = snp_addr[37:9];
  assign snoop_op.row    = snp_addr[8:1];
  assign snoop_op.mode   = {1'b0, snp_inv};
  assign snoop_op.txn    = snp_txn;
  assign snoop_op.src    = snp_src;

  assign update_op.snoop = 1'b0;
  assign update_op.tag   = upd_addr[37:9];
  assign update_op.row   = upd_addr[8:1];
  assign update_op.mode  = upd_kind;
  assign update_op.txn   = 24'd0;
  assign update_op.src   = 12'd0;

  for (genvar b = 0; b < 2; b++) begin : g_capture
    assign snoop_here[b]   = snp_valid & ready_q & (snp_addr[0] == 1'(b));
    assign update_here[b]  = upd_valid & ready_q & (upd_addr[0] == 1'(b));
    assign update_first[b] = update_here[b] & (~snoop_here[b] | upd_older);
    assign push_first[b]   = snoop_here[b] | update_here[b];
    assign push_second[b]  = snoop_here[b] & update_here[b];
    assign first_op[b]     = update_first[b] ? update_op : snoop_op;
    assign second_op[b]    = upd_older ? snoop_op : update_op;
  end

  // ---------------------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------------------

  logic [1:0] head_valid;
  logic [1:0] pop;
  op_t [1:0]  head_op;

  cxp_slice_bank_queue #(
    .WIDTH (OP_WIDTH)
  ) u_queue0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_first  (push_first[0]),
    .first_data  (first_op[0]),
    .push_second (push_second[0]),
    .second_data (second_op[0]),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_op[0])
  );

  cxp_slice_bank_queue #(
    .WIDTH (OP_WIDTH)
  ) u_queue1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_first  (push_first[1]),
    .first_data  (first_op[1]),
    .push_second (push_second[1]),
    .second_data (second_op[1]),
    .pop         (pop[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_op[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 2'b00;
    end
    else begin
      credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue (stage R)
  // ---------------------------------------------------------------------------

  // Each credit counts free slots less the reservations of operations in
  // R, D and C, so an issued operation never waits after its read.
  logic [5:0] eb_credit;
  logic [2:0] rsp_credit;
  logic [2:0] fwd_credit;
  logic [2:0] biq_credit;
  logic       slot_valid;
  op_t        slot_op;
  logic       need_eb;
  logic       need_rsp;
  logic       need_fwd;
  logic       need_biq;
  logic       room;
  logic       issue;

  assign slot_valid = parity ? head_valid[1] : head_valid[0];
  assign slot_op    = parity ? head_op[1] : head_op[0];

  assign need_eb  = slot_op.snoop ? slot_op.mode[0] : ~slot_op.mode[1];
  assign need_rsp = slot_op.snoop;
  assign need_fwd = slot_op.snoop;
  assign need_biq = ~slot_op.snoop & ~slot_op.mode[1];

  assign room = (~need_eb | (eb_credit != 6'd0))
              & (~need_rsp | (rsp_credit != 3'd0))
              & (~need_fwd | (fwd_credit != 3'd0))
              & (~need_biq | (biq_credit != 3'd0));

  assign issue  = slot_valid & room;
  assign pop[0] = issue & ~parity;
  assign pop[1] = issue & parity;

  // ---------------------------------------------------------------------------
  // Set macros
  // ---------------------------------------------------------------------------

  // The set register is also the write-back buffer. It is written to the
  // bank in the bank's other slot, the cycle after stage C.
  logic         set_valid;
  logic         set_bank;
  logic [7:0]   set_row;
  logic [255:0] set_data;
  logic         write_pending;
  logic [255:0] write_data;
  logic [1:0]   bank_write;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [7:0]   head_row [2];
  logic [255:0] bank_rdata [2];

  assign write_data = set_data & {256{ready_q}};

  assign head_row[0] = head_op[0].row;
  assign head_row[1] = head_op[1].row;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_write[b] = write_pending & (set_bank == 1'(b));
    assign bank_ce[b]    = walk | bank_write[b] | pop[b];
    assign bank_we[b]    = walk | bank_write[b];
    assign bank_addr[b]  = walk ? walk_row : (bank_write[b] ? set_row : head_row[b]);
  end

  cxp_sram_256x128 u_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[127:0]),
    .rdata   (bank_rdata[0][127:0])
  );

  cxp_sram_256x128 u_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[255:128]),
    .rdata   (bank_rdata[0][255:128])
  );

  cxp_sram_256x128 u_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[127:0]),
    .rdata   (bank_rdata[1][127:0])
  );

  cxp_sram_256x128 u_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[255:128]),
    .rdata   (bank_rdata[1][255:128])
  );

  // ---------------------------------------------------------------------------
  // Stage D
  // ---------------------------------------------------------------------------

  // The bank in D is always ~parity and the bank in C is parity.
  logic d_valid;
  op_t  d_op;
  logic d_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end
    else begin
      d_valid <= issue;
    end
  end

  cxp_clock_gate u_gate_d (
    .clk       (clk),
    .enable    (issue),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_op <= slot_op;
  end

  // Write-back bypass. The set register holds the last set that stage C
  // changed, whose write may still be pending, and the macros hold every
  // earlier one. The merge is made here on registered state to keep it out
  // of stage C. The bank must be compared because that set may belong to
  // the other bank.
  logic         bypass;
  logic [255:0] read_set;

  assign read_set = parity ? bank_rdata[0] : bank_rdata[1];
  assign bypass   = set_valid & (set_bank == ~parity) & (set_row == d_op.row);

  // ---------------------------------------------------------------------------
  // Stage C
  // ---------------------------------------------------------------------------

  logic         c_valid;
  op_t          c_op;
  logic [255:0] c_set;
  logic         c_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end
    else begin
      c_valid <= d_valid;
    end
  end

  cxp_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (d_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_op  <= d_op;
    c_set <= bypass ? set_data : read_set;
  end

  // Lookup
  logic         tag_hit;
  logic         victim;
  logic [28:0]  victim_tag;
  logic         modify;
  logic [255:0] new_set;
  logic [37:0]  c_addr;
  logic         eb_hit;
  logic [5:0]   eb_index;

  cxp_slice_compare u_compare (
    .set_in     (c_set),
    .snoop      (c_op.snoop),
    .mode       (c_op.mode),
    .tag        (c_op.tag),
    .tag_hit    (tag_hit),
    .victim     (victim),
    .victim_tag (victim_tag),
    .modify     (modify),
    .set_out    (new_set)
  );

  assign c_addr = {c_op.tag, c_op.row, parity};

  // Results
  logic        fwd_all_q;
  logic        snoop_done;
  logic        forward;
  logic        eb_alloc;
  logic        snoop_alloc;
  logic [37:0] line_addr;
  logic        rsp_push;
  logic        fwd_push;
  logic        back_inv;
  logic [37:0] victim_addr;
  fwd_t        fwd_message;
  rsp_t        rsp_message;

  assign snoop_done  = c_valid & c_op.snoop;
  assign forward     = tag_hit | eb_hit | fwd_all_q;
  assign back_inv    = c_valid & victim;
  assign snoop_alloc = snoop_done & c_op.mode[0] & tag_hit;
  assign eb_alloc    = back_inv | snoop_alloc;
  assign line_addr   = {victim ? victim_tag : c_op.tag, c_op.row, parity};
  assign rsp_push    = snoop_done & ~forward;
  assign fwd_push    = snoop_done & forward;

  // Queue entries take their addresses without the late victim select
  assign victim_addr = {victim_tag, c_op.row, parity};

  assign fwd_message.addr     = c_addr;
  assign fwd_message.inv      = c_op.mode[0];
  assign fwd_message.txn      = c_op.txn;
  assign fwd_message.src      = c_op.src;
  assign fwd_message.eb_valid = snoop_alloc;
  assign fwd_message.eb_index = eb_index;

  assign rsp_message.txn = c_op.txn;
  assign rsp_message.src = c_op.src;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_all_q <= 1'b0;
    end
    else begin
      fwd_all_q <= fwd_all;
    end
  end

  // ---------------------------------------------------------------------------
  // Set register
  // ---------------------------------------------------------------------------

  logic set_load;
  logic set_clk;

  assign set_load = c_valid & modify;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid     <= 1'b0;
      write_pending <= 1'b0;
    end
    else begin
      set_valid     <= set_valid | set_load;
      write_pending <= set_load;
    end
  end

  cxp_clock_gate u_gate_set (
    .clk       (clk),
    .enable    (set_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_data <= new_set;
    set_row  <= c_op.row;
    set_bank <= parity;
  end

  // ---------------------------------------------------------------------------
  // Eviction buffer
  // ---------------------------------------------------------------------------

  cxp_slice_evict_buffer #(
    .ENTRIES (EB_ENTRIES)
  ) u_evict (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lookup_addr (c_addr),
    .lookup_hit  (eb_hit),
    .alloc       (eb_alloc),
    .alloc_addr  (line_addr),
    .alloc_index (eb_index),
    .free        (cmp_valid),
    .free_index  (cmp_eb_index)
  );

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------

  logic        rsp_pop;
  logic        fwd_pop;
  logic        fifo_pop;
  logic        biq_pop;
  logic        fifo_valid;
  logic        biq_valid;
  rsp_t        rsp_head;
  fwd_t        fifo_head;
  logic [37:0] biq_addr;
  logic [5:0]  biq_index;

  assign rsp_pop = rsp_valid & rsp_ready;

  cxp_slice_fifo #(
    .WIDTH ($bits(rsp_t)),
    .DEPTH (RSP_DEPTH)
  ) u_rsp_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data (rsp_message),
    .pop       (rsp_pop),
    .out_valid (rsp_valid),
    .out_data  (rsp_head)
  );

  cxp_slice_fifo #(
    .WIDTH ($bits(fwd_t)),
    .DEPTH (FWD_DEPTH)
  ) u_fwd_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (fwd_push),
    .push_data (fwd_message),
    .pop       (fifo_pop),
    .out_valid (fifo_valid),
    .out_data  (fifo_head)
  );

  cxp_slice_back_inv_queue #(
    .DEPTH (BIQ_DEPTH)
  ) u_back_inv_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (back_inv),
    .push_addr  (victim_addr),
    .push_index (eb_index),
    .pop        (biq_pop),
    .out_valid  (biq_valid),
    .out_addr   (biq_addr),
    .out_index  (biq_index)
  );

  assign rsp_txn = rsp_head.txn;
  assign rsp_src = rsp_head.src;

  // ---------------------------------------------------------------------------
  // Forward port
  // ---------------------------------------------------------------------------

  // When both queues hold a message the port serves the one that the last
  // grant did not. The preference is a register that only the grant
  // changes, so the port select comes from three registers and the fwd_*
  // fields from the queue heads through one 2:1 multiplexer.
  logic prefer_biq;
  logic port_biq;

  assign port_biq = biq_valid & (prefer_biq | ~fifo_valid);
  assign fwd_req  = fifo_valid | biq_valid;
  assign fwd_pop  = fwd_req & fwd_grant;
  assign fifo_pop = fwd_pop & ~port_biq;
  assign biq_pop  = fwd_pop & port_biq;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_biq <= 1'b0;
    end
    else if (fwd_pop) begin
      prefer_biq <= ~port_biq;
    end
  end

  assign fwd_kind     = port_biq;
  assign fwd_addr     = port_biq ? biq_addr : fifo_head.addr;
  assign fwd_inv      = port_biq | fifo_head.inv;
  assign fwd_txn      = fifo_head.txn & {24{~port_biq}};
  assign fwd_src      = fifo_head.src & {12{~port_biq}};
  assign fwd_eb_valid = port_biq | fifo_head.eb_valid;
  assign fwd_eb_index = port_biq ? biq_index : fifo_head.eb_index;

  // ---------------------------------------------------------------------------
  // Reservation credits
  // ---------------------------------------------------------------------------

  logic c_need_eb;
  logic c_need_fwd;
  logic c_need_biq;
  logic eb_take;
  logic eb_return;
  logic rsp_take;
  logic rsp_return;
  logic fwd_take;
  logic fwd_return;
  logic biq_take;
  logic biq_return;

  assign c_need_eb  = c_op.snoop ? c_op.mode[0] : ~c_op.mode[1];
  assign c_need_fwd = c_op.snoop;
  assign c_need_biq = ~c_op.snoop & ~c_op.mode[1];

  assign eb_take    = issue & need_eb;
  assign eb_return  = c_valid & c_need_eb & ~eb_alloc;
  assign rsp_take   = issue & need_rsp;
  assign rsp_return = snoop_done & forward;
  assign fwd_take   = issue & need_fwd;
  assign fwd_return = c_valid & c_need_fwd & ~fwd_push;
  assign biq_take   = issue & need_biq;
  assign biq_return = c_valid & c_need_biq & ~back_inv;

  // The returns come late out of stage C, so they only pick one of two
  // sums prepared from the early terms.
  logic [5:0] eb_base;
  logic [2:0] rsp_base;
  logic [2:0] fwd_base;
  logic [2:0] biq_base;

  assign eb_base  = eb_credit + 6'(cmp_valid) - 6'(eb_take);
  assign rsp_base = rsp_credit + 3'(rsp_pop) - 3'(rsp_take);
  assign fwd_base = fwd_credit + 3'(fifo_pop) - 3'(fwd_take);
  assign biq_base = biq_credit + 3'(biq_pop) - 3'(biq_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      eb_credit  <= 6'(EB_ENTRIES);
      rsp_credit <= 3'(RSP_DEPTH);
      fwd_credit <= 3'(FWD_DEPTH);
      biq_credit <= 3'(BIQ_DEPTH);
    end
    else begin
      eb_credit  <= eb_return ? eb_base + 6'd1 : eb_base;
      rsp_credit <= rsp_return ? rsp_base + 3'd1 : rsp_base;
      fwd_credit <= fwd_return ? fwd_base + 3'd1 : fwd_base;
      biq_credit <= biq_return ? biq_base + 3'd1 : biq_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_forward  <= 1'b0;
      evt_local    <= 1'b0;
      evt_back_inv <= 1'b0;
    end
    else begin
      evt_forward  <= snoop_done & forward;
      evt_local    <= rsp_push;
      evt_back_inv <= back_inv;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks are armed only by a reset held for the minimum 4 cycles. The
  // power-up state is arbitrary, and a shorter pulse from the random start of
  // the reset pipeline leaves the registers that feed the unit unreset.
`ifndef SYNTHESIS
  localparam int RESET_CYCLES_MIN = 4;

  int unsigned reset_cycles = 0;
  bit          checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 0;
    end else if (reset_cycles < RESET_CYCLES_MIN) begin
      reset_cycles <= reset_cycles + 1;
    end

    if (rst && reset_cycles >= RESET_CYCLES_MIN - 1) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (eb_credit <= 6'(EB_ENTRIES));
      assert (fwd_credit <= 3'(FWD_DEPTH));
      assert (biq_credit <= 3'(BIQ_DEPTH));
      assert (!(bank_write[0] && pop[0]));
      assert (!(bank_write[1] && pop[1]));
    end
  end
`endif

endmodule
