// ---------------------------------------------------------------------------
// cxp_top_skid.sv  Two-entry register slice with registered ready
// ---------------------------------------------------------------------------

module cxp_top_skid #(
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             push;
  logic             out_load;
  logic             skid_load;
  logic             out_clock;
  logic             skid_clock;

  // Upstream sees only the skid register, never out_ready
  assign in_ready  = ~skid_valid;
  assign push      = in_valid & ~skid_valid;
  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (skid_valid | push);
  assign skid_load = push & ~out_free;

  // Valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid | push;
      if (out_free)
        skid_valid <= 1'b0;
      else if (push)
        skid_valid <= 1'b1;
    end
  end

  // Payload registers
  cxp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  cxp_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
