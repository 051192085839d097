// ---------------------------------------------------------------------------
// cxp_slice_bank_queue.sv  Four-entry set bank queue, two pushes
// ---------------------------------------------------------------------------

module cxp_slice_bank_queue #(
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       tail_next;
  logic [2:0]       count;
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  assign tail_next = tail + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end
    else begin
      head  <= head + 2'(pop);
      tail  <= tail + 2'(push_first) + 2'(push_second);
      count <= count + 3'(push_first) + 3'(push_second) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[head];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign write_first[i]  = push_first & (tail == 2'(i));
    assign write_second[i] = push_second & (tail_next == 2'(i));

    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first[i] | write_second[i]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_second[i] ? second_data : first_data;
    end

    assign entry[i] = stored;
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
      assert (count + 3'(push_first) + 3'(push_second) <= 3'(DEPTH) + 3'(pop));
      assert (!push_second || push_first);
      assert (!pop || head_valid);
    end
  end
`endif

endmodule
