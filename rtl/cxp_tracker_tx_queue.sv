// ---------------------------------------------------------------------------
// cxp_tracker_tx_queue.sv  Transmit queue and link transmit credits
// ---------------------------------------------------------------------------

module cxp_tracker_tx_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic         link_active_now,

  input  logic         grant_pending,
  output logic         room,

  input  logic         push,
  input  logic         push_kind,
  input  logic         push_inv,
  input  logic [7:0]   push_entry,
  input  logic [39:0]  push_addr,

  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  input  logic         lnk_tx_credit
);

  localparam int Depth = 4;

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------

  logic        slot_kind  [Depth];
  logic        slot_inv   [Depth];
  logic [7:0]  slot_entry [Depth];
  logic [39:0] slot_addr  [Depth];

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  level;
  logic        has_credit;
  logic        pop;
  logic        bypass;
  logic        accept;
  logic        send;

  // A grant and a captured message are already committed to the queue, so
  // both count against its room together with the stored messages.
  assign room = (level + {2'd0, grant_pending} + {2'd0, push}) < 3'(Depth);

  // A message goes straight to the output register when the queue is empty
  // and a credit is held.
  assign pop    = (level != 3'd0) & has_credit & link_active;
  assign bypass = push & (level == 3'd0) & has_credit & link_active;
  assign accept = push & link_active & ~bypass;
  assign send   = pop | bypass;

  for (genvar slot = 0; slot < Depth; slot++) begin : g_slot
    logic slot_clock;

    cxp_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (accept & (write_pointer == 2'(slot))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic        stored_kind;
    logic        stored_inv;
    logic [7:0]  stored_entry;
    logic [39:0] stored_addr;

    always_ff @(posedge slot_clock) begin
      stored_kind  <= push_kind;
      stored_inv   <= push_inv;
      stored_entry <= push_entry;
      stored_addr  <= push_addr;
    end

    assign slot_kind[slot]  = stored_kind;
    assign slot_inv[slot]   = stored_inv;
    assign slot_entry[slot] = stored_entry;
    assign slot_addr[slot]  = stored_addr;
  end

  // messages are discarded while the link is not active
  always_ff @(posedge clk) begin
    if (rst | ~link_active) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer  <= read_pointer + {1'b0, pop};
      level         <= level + {2'd0, accept} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit credits
  // ---------------------------------------------------------------------------

  logic       credit_return;
  logic [7:0] credit_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lnk_tx_credit & link_active_now;
    end
  end

  // Up to 255 credits are held. A return beyond that is ignored rather than
  // allowed to wrap the count to zero.
  always_ff @(posedge clk) begin
    if (rst | ~link_active) begin
      credit_count <= 8'd0;
    end else if (credit_return & ~send & (credit_count != 8'd255)) begin
      credit_count <= credit_count + 8'd1;
    end else if (send & ~credit_return) begin
      credit_count <= credit_count - 8'd1;
    end
  end

  assign has_credit = credit_count != 8'd0;

  // ---------------------------------------------------------------------------
  // Link output register
  // ---------------------------------------------------------------------------

  logic [1:0]  out_type;
  logic        out_inv;
  logic [7:0]  out_entry;
  logic [39:0] out_addr;
  logic        send_kind;
  logic        send_inv;
  logic [7:0]  send_entry;
  logic [39:0] send_addr;

  assign send_kind  = (level == 3'd0) ? push_kind : slot_kind[read_pointer];
  assign send_inv   = (level == 3'd0) ? push_inv : slot_inv[read_pointer];
  assign send_entry = (level == 3'd0) ? push_entry : slot_entry[read_pointer];
  assign send_addr  = (level == 3'd0) ? push_addr : slot_addr[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= send & link_active_now;
    end
  end

  logic out_clock;

  cxp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (send),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  // type 1 forwarded snoop, 2 back-invalidate
  always_ff @(posedge out_clock) begin
    out_type  <= send_kind ? 2'd2 : 2'd1;
    out_inv   <= send_inv;
    out_entry <= send_entry;
    out_addr  <= send_addr;
  end

  assign lnk_tx_data[1:0]    = out_type;
  assign lnk_tx_data[2]      = out_inv;
  assign lnk_tx_data[7:3]    = 5'd0;
  assign lnk_tx_data[15:8]   = out_entry;
  assign lnk_tx_data[55:16]  = out_addr;
  assign lnk_tx_data[127:56] = 72'd0;

endmodule
