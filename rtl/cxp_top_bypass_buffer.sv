// ---------------------------------------------------------------------------
// cxp_top_bypass_buffer.sv  Two-entry response buffer with pass-through
// ---------------------------------------------------------------------------

module cxp_top_bypass_buffer #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]            entry_valid;
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            entry_clock;
  logic [1:0]            push_slot;
  logic [1:0]            pop_slot;
  logic                  head;
  logic                  tail;
  logic                  space;
  logic                  taken;
  logic                  buffered;
  logic                  push;
  logic                  pop;

  // The source sees the registered space only, so its handshake never
  // depends on the downstream stage. An input that finds the buffer empty
  // and the downstream free passes straight through.
  assign in_ready  = space;
  assign taken     = in_valid & space;
  assign buffered  = |entry_valid;
  assign out_valid = buffered | taken;
  assign out_data  = buffered ? entry[head] : in_data;

  assign pop       = out_ready & buffered;
  assign push      = taken & (buffered | ~out_ready);
  assign push_slot = push ? (tail ? 2'b10 : 2'b01) : 2'b00;
  assign pop_slot  = pop ? (head ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      head        <= 1'b0;
      tail        <= 1'b0;
      space       <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~pop_slot) | push_slot;
      head        <= head ^ pop;
      tail        <= tail ^ push;
      space       <= ~&((entry_valid & ~pop_slot) | push_slot);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] stored;

    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_slot[slot]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      stored <= in_data;
    end

    assign entry[slot] = stored;
  end

endmodule
