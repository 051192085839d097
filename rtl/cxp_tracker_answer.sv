// ---------------------------------------------------------------------------
// cxp_tracker_answer.sv  Snoop answer queue and completion register
// ---------------------------------------------------------------------------

module cxp_tracker_answer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic        read_snoop,
  input  logic [1:0]  read_state,
  input  logic [44:0] read_data,

  input  logic        consume,
  input  logic        decide_valid,
  output logic        answer_room,

  output logic        ans_valid,
  input  logic        ans_ready,
  output logic [23:0] ans_txn,
  output logic [11:0] ans_src,
  output logic [1:0]  ans_state,

  output logic        cmp_valid,
  output logic [1:0]  cmp_slice,
  output logic [5:0]  cmp_eb_index
);

  localparam int Depth = 4;

  // entry fields
  logic [23:0] entry_txn;
  logic [11:0] entry_src;
  logic [5:0]  entry_eb_index;
  logic        entry_eb_valid;
  logic [1:0]  entry_slice;

  assign entry_txn      = read_data[23:0];
  assign entry_src      = read_data[35:24];
  assign entry_eb_index = read_data[41:36];
  assign entry_eb_valid = read_data[42];
  assign entry_slice    = read_data[44:43];

  // ---------------------------------------------------------------------------
  // Answer queue
  // ---------------------------------------------------------------------------

  logic [23:0] slot_txn   [Depth];
  logic [11:0] slot_src   [Depth];
  logic [1:0]  slot_state [Depth];

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  level;
  logic        push;
  logic        pop;
  logic        out_load;
  logic        bypass;
  logic        store;

  assign push = read_valid & read_snoop;

  // An answer goes straight to the output register when the queue is empty.
  // ans_ready drives only the output register and the queue pointers.
  assign out_load = ~ans_valid | ans_ready;
  assign pop      = out_load & (level != 3'd0);
  assign bypass   = push & out_load & (level == 3'd0);
  assign store    = push & ~bypass;

  // Room is counted in credits, one for each place in the queue and the
  // output register. A message takes one when it leaves the receive queue,
  // before its check, and gives it back after the read stage if it made no
  // answer, or when its answer is taken.
  logic       retire;
  logic       answer_taken;
  logic [2:0] answer_credits;

  assign answer_taken = ans_valid & ans_ready;
  assign answer_room  = answer_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire         <= 1'b0;
      answer_credits <= 3'(Depth + 1);
    end else begin
      retire         <= decide_valid;
      answer_credits <= answer_credits - {2'd0, consume} + {2'd0, retire & ~push} + {2'd0, answer_taken};
    end
  end

  for (genvar slot = 0; slot < Depth; slot++) begin : g_slot
    logic slot_clock;

    cxp_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (store & (write_pointer == 2'(slot))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [23:0] stored_txn;
    logic [11:0] stored_src;
    logic [1:0]  stored_state;

    always_ff @(posedge slot_clock) begin
      stored_txn   <= entry_txn;
      stored_src   <= entry_src;
      stored_state <= read_state;
    end

    assign slot_txn[slot]   = stored_txn;
    assign slot_src[slot]   = stored_src;
    assign slot_state[slot] = stored_state;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, store};
      read_pointer  <= read_pointer + {1'b0, pop};
      level         <= level + {2'd0, store} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Answer output register
  // ---------------------------------------------------------------------------

  logic out_clock;

  cxp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop | bypass),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ans_valid <= 1'b0;
    end else if (out_load) begin
      ans_valid <= (level != 3'd0) | push;
    end
  end

  always_ff @(posedge out_clock) begin
    if (level == 3'd0) begin
      ans_txn   <= entry_txn;
      ans_src   <= entry_src;
      ans_state <= read_state;
    end else begin
      ans_txn   <= slot_txn[read_pointer];
      ans_src   <= slot_src[read_pointer];
      ans_state <= slot_state[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Completion register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= read_valid & entry_eb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & entry_eb_valid) begin
      cmp_slice    <= entry_slice;
      cmp_eb_index <= entry_eb_index;
    end
  end

endmodule
