// ---------------------------------------------------------------------------
// cxp_slice_back_inv_queue.sv  Back-invalidate queue of victim lines
// ---------------------------------------------------------------------------

module cxp_slice_back_inv_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [37:0] push_addr,
  input  logic [5:0]  push_index,
  input  logic        pop,
  output logic        out_valid,
  output logic [37:0] out_addr,
  output logic [5:0]  out_index
);

  localparam int PTR_WIDTH   = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [PTR_WIDTH-1:0]   head;
  logic [PTR_WIDTH-1:0]   tail;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [DEPTH-1:0]       entry_clk;
  logic [37:0]            entry_addr  [DEPTH];
  logic [5:0]             entry_index [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and valid
  // ---------------------------------------------------------------------------

  // Push comes late out of stage C and only steers the last multiplexer
  assign count_kept = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      out_valid <= 1'b0;
    end
    else begin
      head      <= head + PTR_WIDTH'(pop);
      tail      <= tail + PTR_WIDTH'(push);
      count     <= push ? count_kept + COUNT_WIDTH'(1) : count_kept;
      out_valid <= push | (count_kept != '0);
    end
  end

  assign out_addr  = entry_addr[head];
  assign out_index = entry_index[head];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == PTR_WIDTH'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [37:0] stored_addr;
    logic [5:0]  stored_index;

    always_ff @(posedge entry_clk[i]) begin
      stored_addr  <= push_addr;
      stored_index <= push_index;
    end

    assign entry_addr[i]  = stored_addr;
    assign entry_index[i] = stored_index;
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
      assert (!pop || out_valid);
      assert (!push || pop || count != COUNT_WIDTH'(DEPTH));
      assert (out_valid == (count != '0));
    end
  end
`endif

endmodule
