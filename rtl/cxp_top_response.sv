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

  // Every input stream has its own two-entry buffer, so the partitions keep
  // draining while the output serves another stream, and every partition
  // handshake depends on registered buffer space only.

  // -------------------------------------------------------------------------
  // East stage: slice1, slice3 and tracker answers
  // -------------------------------------------------------------------------

  logic [2:0]       east_request;
  logic [2:0]       east_select;
  logic             east_ready;
  logic             east_take;
  logic [WIDTH-1:0] east_data;

  assign east_request = {ans_valid, slice_rsp_valid[3], slice_rsp_valid[1]};
  assign east_take    = |east_request & east_ready;

  cxp_top_arbiter u_east_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (east_request),
    .accept  (east_take),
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
  // Stream buffers
  // -------------------------------------------------------------------------

  logic [2:0]             stream_in_valid;
  logic [2:0]             stream_in_ready;
  logic [2:0][WIDTH-1:0]  stream_in_data;
  logic [2:0]             stream_valid;
  logic [2:0]             stream_ready;
  logic [2:0][WIDTH-1:0]  stream_data;

  // Stream 0 is slice0, stream 1 slice2 and stream 2 the east stage
  assign stream_in_valid   = {|east_request, slice_rsp_valid[2], slice_rsp_valid[0]};
  assign stream_in_data[0] = {2'd0, 1'b0, slice_rsp_src[0], slice_rsp_txn[0]};
  assign stream_in_data[1] = {2'd0, 1'b0, slice_rsp_src[2], slice_rsp_txn[2]};
  assign stream_in_data[2] = east_data;
  assign east_ready        = stream_in_ready[2];

  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    cxp_top_bypass_buffer #(
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (stream_in_valid[stream]),
      .in_ready  (stream_in_ready[stream]),
      .in_data   (stream_in_data[stream]),
      .out_valid (stream_valid[stream]),
      .out_ready (stream_ready[stream]),
      .out_data  (stream_data[stream])
    );
  end

  // -------------------------------------------------------------------------
  // West stage
  // -------------------------------------------------------------------------

  logic [2:0]       west_select;
  logic             west_accept;
  logic [WIDTH-1:0] west_data;
  logic             output_valid;
  logic [WIDTH-1:0] output_data;

  // The east stream carries two slices and the tracker, so it gets two of
  // every four turns when all three streams wait.
  cxp_top_weighted_arbiter u_west_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (stream_valid),
    .accept  (west_accept),
    .select  (west_select)
  );

  assign stream_ready = west_select & {3{west_accept}};

  always_comb begin
    west_data = '0;
    for (int stream = 0; stream < 3; stream++) begin
      west_data = west_data | (stream_data[stream] & {WIDTH{west_select[stream]}});
    end
  end

  // Output register and skid, so fab_snp_rsp_ready stops here
  cxp_top_skid #(
    .WIDTH (WIDTH)
  ) u_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (|stream_valid),
    .in_ready  (west_accept),
    .in_data   (west_data),
    .out_valid (output_valid),
    .out_ready (fab_snp_rsp_ready),
    .out_data  (output_data)
  );

  assign fab_snp_rsp_valid = output_valid;
  assign fab_snp_rsp_data  = {25'd0, output_data};

  // Partition handshakes
  assign slice_rsp_ready[0] = slice_rsp_valid[0] & stream_in_ready[0];
  assign slice_rsp_ready[2] = slice_rsp_valid[2] & stream_in_ready[1];
  assign slice_rsp_ready[1] = east_take & east_select[0];
  assign slice_rsp_ready[3] = east_take & east_select[1];
  assign ans_ready          = east_take & east_select[2];

endmodule
