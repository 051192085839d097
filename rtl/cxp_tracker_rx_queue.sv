// ---------------------------------------------------------------------------
// cxp_tracker_rx_queue.sv  Receive queue and receive credit return
// ---------------------------------------------------------------------------

module cxp_tracker_rx_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic         link_active_now,
  input  logic         link_rise,

  input  logic         lnk_rx_valid,
  input  logic [1:0]   lnk_rx_type,
  input  logic [1:0]   lnk_rx_state,
  input  logic [7:0]   lnk_rx_entry,
  output logic         lnk_rx_credit,

  input  logic         answer_room,
  output logic         consume,
  output logic         check_valid,
  output logic [1:0]   check_type,
  output logic [1:0]   check_state,
  output logic [7:0]   check_entry,
  output logic [15:0]  check_entry_high,
  output logic [15:0]  check_entry_low
);

  localparam int Depth   = 16;
  localparam int Credits = 16;

  // ---------------------------------------------------------------------------
  // Link input register
  // ---------------------------------------------------------------------------

  logic       input_valid;
  logic [1:0] input_type;
  logic [1:0] input_state;
  logic [7:0] input_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lnk_rx_valid & link_active_now;
    end
  end

  always_ff @(posedge clk) begin
    if (lnk_rx_valid) begin
      input_type  <= lnk_rx_type;
      input_state <= lnk_rx_state;
      input_entry <= lnk_rx_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------

  logic [1:0] slot_type  [Depth];
  logic [1:0] slot_state [Depth];
  logic [7:0] slot_entry [Depth];

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] level;
  logic       push;
  logic       pop;
  logic       bypass;

  // A message goes straight to the check register when the queue is empty.
  // The link layer never holds more than 16 credits, so a full queue only
  // drops a message that broke the credit protocol.
  assign pop     = (level != 5'd0) & answer_room & link_active;
  assign bypass  = input_valid & (level == 5'd0) & answer_room & link_active;
  assign push    = input_valid & link_active & ~bypass & (level != 5'(Depth));
  assign consume = pop | bypass;

  for (genvar slot = 0; slot < Depth; slot++) begin : g_slot
    logic slot_clock;

    cxp_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 4'(slot))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [1:0] stored_type;
    logic [1:0] stored_state;
    logic [7:0] stored_entry;

    always_ff @(posedge slot_clock) begin
      stored_type  <= input_type;
      stored_state <= input_state;
      stored_entry <= input_entry;
    end

    assign slot_type[slot]  = stored_type;
    assign slot_state[slot] = stored_state;
    assign slot_entry[slot] = stored_entry;
  end

  // messages are discarded while the link is not active
  always_ff @(posedge clk) begin
    if (rst | ~link_active) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      level         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer + {3'd0, pop};
      level         <= level + {4'd0, push} - {4'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Check register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= consume;
    end
  end

  logic [1:0] next_type;
  logic [1:0] next_state;
  logic [7:0] next_entry;

  assign next_type  = bypass ? input_type : slot_type[read_pointer];
  assign next_state = bypass ? input_state : slot_state[read_pointer];
  assign next_entry = bypass ? input_entry : slot_entry[read_pointer];

  // The entry is also kept as two one-hot nibbles, which select the busy and
  // kind bits in the lookup with less depth than a binary index.
  always_ff @(posedge clk) begin
    if (consume) begin
      check_type       <= next_type;
      check_state      <= next_state;
      check_entry      <= next_entry;
      check_entry_high <= 16'd1 << next_entry[7:4];
      check_entry_low  <= 16'd1 << next_entry[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Receive credits
  // ---------------------------------------------------------------------------

  // Credits owed are loaded with the 16 initial credits when the link comes
  // up, and every message that leaves the queue adds one.
  logic [4:0] credit_owed;
  logic       credit_pulse;

  assign credit_pulse = credit_owed != 5'd0;

  always_ff @(posedge clk) begin
    if (rst | ~link_active) begin
      credit_owed <= 5'd0;
    end else if (link_rise) begin
      credit_owed <= 5'(Credits);
    end else begin
      credit_owed <= credit_owed + {4'd0, consume} - {4'd0, credit_pulse};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_rx_credit <= 1'b0;
    end else begin
      lnk_rx_credit <= credit_pulse & link_active_now;
    end
  end

endmodule
