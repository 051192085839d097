// ---------------------------------------------------------------------------
// cxp_tracker_answer.sv  Snoop answer queue and completion register
// ---------------------------------------------------------------------------

module cxp_tracker_answer (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_valid,
  input  logic        read_snoop,
  input  logic [1:0]  read_state,
  input  logic [44:0] read_data,

  input  logic        check_valid,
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

  // Slot 0 drives the ans_* outputs, and the queue shifts towards it, so
  // every output comes straight from a flop.
  logic [Depth-1:0] slot_valid;
  logic [23:0]      slot_txn   [Depth];
  logic [11:0]      slot_src   [Depth];
  logic [1:0]       slot_state [Depth];

  logic             push;
  logic             pop;
  logic [2:0]       level;

  assign push = read_valid & read_snoop;
  assign pop  = slot_valid[0] & ans_ready;

  always_comb begin
    level = 3'd0;
    for (int slot = 0; slot < Depth; slot++) begin
      level = level + {2'd0, slot_valid[slot]};
    end
  end

  // Room is granted to the receive queue before the check, so the messages
  // in the check and read stages are counted as answers.
  assign answer_room = (level + {2'd0, push} + {2'd0, check_valid}) < 3'(Depth);

  // slot_valid is a thermometer code from slot 0
  logic [Depth-1:0] shifted_valid;
  logic [2:0]       write_slot;

  assign shifted_valid = pop ? {1'b0, slot_valid[Depth-1:1]} : slot_valid;
  assign write_slot    = level - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (push) begin
      slot_valid <= {shifted_valid[Depth-2:0], 1'b1};
    end else begin
      slot_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Depth - 1; slot++) begin
      if (pop) begin
        slot_txn[slot]   <= slot_txn[slot + 1];
        slot_src[slot]   <= slot_src[slot + 1];
        slot_state[slot] <= slot_state[slot + 1];
      end
    end
    for (int slot = 0; slot < Depth; slot++) begin
      if (push & (3'(slot) == write_slot)) begin
        slot_txn[slot]   <= entry_txn;
        slot_src[slot]   <= entry_src;
        slot_state[slot] <= read_state;
      end
    end
  end

  assign ans_valid = slot_valid[0];
  assign ans_txn   = slot_txn[0];
  assign ans_src   = slot_src[0];
  assign ans_state = slot_state[0];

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
