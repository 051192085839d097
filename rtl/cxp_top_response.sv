// ---------------------------------------------------------------------------
// cxp_top_response.sv  Two-stage snoop response merge
// ---------------------------------------------------------------------------

module cxp_top_response (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [3:0]       slice_rsp_valid,
  output logic [3:0]       slice_rsp_ready,
  input  logic [3:0][23:0] slice_rsp_txn,
  input  logic [3:0][11:0] slice_rsp_src,

  input  logic             ans_valid,
  output logic             ans_ready,
  input  logic [23:0]      ans_txn,
  input  logic [11:0]      ans_src,
  input  logic [1:0]       ans_state,

  output logic             fab_snp_rsp_valid,
  input  logic             fab_snp_rsp_ready,
  output logic [63:0]      fab_snp_rsp_data
);

  // Response word {state, forwarded, src, txn}, bits 38:0 of the port
  localparam int WIDTH = 39;

  // Both stages are combinational into the output register, so a response
  // from any partition reaches fab_snp_rsp one cycle after it is offered.
  // Every handshake below depends on partition registers and on the skid
  // entry only.

  // -------------------------------------------------------------------------
  // East stage: slice1, slice3 and tracker answers
  // -------------------------------------------------------------------------

  logic [2:0]       east_request;
  logic [2:0]       east_select;
  logic             east_valid;
  logic             east_accept;
  logic [WIDTH-1:0] east_data;

  assign east_request = {ans_valid, slice_rsp_valid[3], slice_rsp_valid[1]};
  assign east_valid   = |east_request;

  cxp_top_arbiter u_east_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (east_request),
    .accept  (east_accept),
    .select  (east_select)
  );

  always_comb begin
    east_data = '0;
    if (east_select[0])
      east_data = {2'd0, 1'b0, slice_rsp_src[1], slice_rsp_txn[1]};
    else if (east_select[1])
      east_data = {2'd0, 1'b0, slice_rsp_src[3], slice_rsp_txn[3]};
    else if (east_select[2])
      east_data = {ans_state, 1'b1, ans_src, ans_txn};
  end

  // -------------------------------------------------------------------------
  // West stage: east stream, slice0 and slice2
  // -------------------------------------------------------------------------

  logic [2:0]       west_request;
  logic [2:0]       west_select;
  logic             west_accept;
  logic [WIDTH-1:0] west_data;
  logic             output_valid;
  logic [WIDTH-1:0] output_data;

  assign west_request = {east_valid, slice_rsp_valid[2], slice_rsp_valid[0]};
  assign east_accept  = west_accept & west_select[2];

  cxp_top_arbiter u_west_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (west_request),
    .accept  (west_accept),
    .select  (west_select)
  );

  always_comb begin
    west_data = '0;
    if (west_select[0])
      west_data = {2'd0, 1'b0, slice_rsp_src[0], slice_rsp_txn[0]};
    else if (west_select[1])
      west_data = {2'd0, 1'b0, slice_rsp_src[2], slice_rsp_txn[2]};
    else if (west_select[2])
      west_data = east_data;
  end

  // Output register and skid
  cxp_top_skid #(
    .WIDTH (WIDTH)
  ) u_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (|west_request),
    .in_ready  (west_accept),
    .in_data   (west_data),
    .out_valid (output_valid),
    .out_ready (fab_snp_rsp_ready),
    .out_data  (output_data)
  );

  assign fab_snp_rsp_valid = output_valid;
  assign fab_snp_rsp_data  = {25'd0, output_data};

  // Partition handshakes
  assign slice_rsp_ready[0] = west_accept & west_select[0];
  assign slice_rsp_ready[2] = west_accept & west_select[1];
  assign slice_rsp_ready[1] = east_accept & east_select[0];
  assign slice_rsp_ready[3] = east_accept & east_select[1];
  assign ans_ready          = east_accept & east_select[2];

endmodule
