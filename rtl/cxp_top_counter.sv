// ---------------------------------------------------------------------------
// cxp_top_counter.sv  32-bit wrapping event counter
// ---------------------------------------------------------------------------

module cxp_top_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic count_clock;

  // The gate opens during reset as well, so the clear reaches the register
  cxp_clock_gate u_gate (
    .clk       (clk),
    .enable    (|increment),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset)
      count <= 32'd0;
    else
      count <= count + {29'd0, increment};
  end

endmodule
