// ---------------------------------------------------------------------------
// cxp_reset_sync.sv  Two-flop synchronizer for the reset pin
// ---------------------------------------------------------------------------

module cxp_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  logic stage_first;
  logic stage_second;

  // Neither flop is reset: they carry the reset itself.
  always_ff @(posedge clk) begin
    stage_first  <= reset_n_async;
    stage_second <= stage_first;
  end

  assign reset_n_sync = stage_second;

endmodule
