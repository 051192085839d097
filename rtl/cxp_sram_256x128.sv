// ---------------------------------------------------------------------------
// cxp_sram_256x128.sv  Single-port 256x128 SRAM macro wrapper
// ---------------------------------------------------------------------------

module cxp_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_ce;
  logic macro_we;

  // Scan shift must never disturb the array
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
