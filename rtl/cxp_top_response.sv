// ---------------------------------------------------------------------------
// cxp_top_response.sv  Two-stage snoop response merge
// ---------------------------------------------------------------------------

module cxp_top_response (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [3:0]  slice_rsp_valid,
  output logic [3:0]  slice_rsp_ready,
  input  logic [3:0][23:0] slice_rsp_txn,
  input  logic [3:0][11:0] slice_rsp_src,

  input  logic        ans_valid,
  output logic        ans_ready,
  input  logic [23:0] ans_txn,
  input  logic [11:0] ans_src,
  input  logic [1:0]  ans_state,

  output logic        fab_snp_rsp_valid,
  input  logic        fab_snp_rsp_ready,
  output logic [63:0] fab_snp_rsp_data
);

  // Response word {state, forwarded, src, txn}, bits 38:0 of the port
  localparam int WIDTH = 39;

  // -------------------------------------------------------------------------
  // East stage: slice1, slice3 and tracker answers
  // -------------------------------------------------------------------------

  logic [2:0]       east_request;
  logic [2:0]       east_grant;
  logic             east_in_ready;
  logic [WIDTH-1:0] east_in_data;
  logic             east_valid;
  logic             east_ready;
  logic [WIDTH-1:0] east_data;

  assign east_request = {ans_valid, slice_rsp_valid[3], slice_rsp_valid[1]};

  cxp_top_arbiter u_east_arbiter (
    .clk     (clk),
    .reset   (reset),
    .enable  (east_in_ready),
    .request (east_request),
    .grant   (east_grant)
  );

  always_comb begin
    east_in_data = '0;
    if (east_grant[0])
      east_in_data = {2'd0, 1'b0, slice_rsp_src[1], slice_rsp_txn[1]};
    else if (east_grant[1])
      east_in_data = {2'd0, 1'b0, slice_rsp_src[3], slice_rsp_txn[3]};
    else if (east_grant[2])
      east_in_data = {ans_state, 1'b1, ans_src, ans_txn};
  end

  cxp_top_skid #(
    .WIDTH (WIDTH)
  ) u_east_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (|east_grant),
    .in_ready  (east_in_ready),
    .in_data   (east_in_data),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

  // -------------------------------------------------------------------------
  // West stage: east stream, slice0 and slice2
  // -------------------------------------------------------------------------

  logic [2:0]       west_request;
  logic [2:0]       west_grant;
  logic             west_in_ready;
  logic [WIDTH-1:0] west_in_data;
  logic             output_valid;
  logic [WIDTH-1:0] output_data;

  assign west_request = {east_valid, slice_rsp_valid[2], slice_rsp_valid[0]};
  assign east_ready   = west_grant[2];

  cxp_top_arbiter u_west_arbiter (
    .clk     (clk),
    .reset   (reset),
    .enable  (west_in_ready),
    .request (west_request),
    .grant   (west_grant)
  );

  always_comb begin
    west_in_data = '0;
    if (west_grant[0])
      west_in_data = {2'd0, 1'b0, slice_rsp_src[0], slice_rsp_txn[0]};
    else if (west_grant[1])
      west_in_data = {2'd0, 1'b0, slice_rsp_src[2], slice_rsp_txn[2]};
    else if (west_grant[2])
      west_in_data = east_data;
  end

  // Output register and skid, so fab_snp_rsp_ready stops here
  cxp_top_skid #(
    .WIDTH (WIDTH)
  ) u_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (|west_grant),
    .in_ready  (west_in_ready),
    .in_data   (west_in_data),
    .out_valid (output_valid),
    .out_ready (fab_snp_rsp_ready),
    .out_data  (output_data)
  );

  assign fab_snp_rsp_valid = output_valid;
  assign fab_snp_rsp_data  = {25'd0, output_data};

  // Partition handshakes
  assign slice_rsp_ready[0] = west_grant[0];
  assign slice_rsp_ready[1] = east_grant[0];
  assign slice_rsp_ready[2] = west_grant[1];
  assign slice_rsp_ready[3] = east_grant[1];
  assign ans_ready          = east_grant[2];

endmodule
