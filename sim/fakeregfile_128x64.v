// ---------------------------------------------------------------------------
// fakeregfile_128x64.v  Simulation model of the 128x64 register file
// ---------------------------------------------------------------------------

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // write port, mask bit 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read data is registered at the rising rclk edge that samples ren_in and
  // raddr_in, and is held while ren_in is low. A read of the word written at
  // the same edge returns the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
