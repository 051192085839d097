// ---------------------------------------------------------------------------
// cxp_clock_gate.sv  Integrated clock gate wrapper
// ---------------------------------------------------------------------------

module cxp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  // Reset opens the gate so that registers behind it also see the reset.
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
