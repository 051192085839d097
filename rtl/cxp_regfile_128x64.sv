// ---------------------------------------------------------------------------
// cxp_regfile_128x64.sv  Wrapper of the 128x64 1R1W register file macro
// ---------------------------------------------------------------------------

module cxp_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // The macro is not on a scan chain, so both ports are held idle during
  // shift to keep random scan data from writing or toggling the array.
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable  = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
