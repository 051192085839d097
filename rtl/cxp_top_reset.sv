// ---------------------------------------------------------------------------
// cxp_top_reset.sv  Reset synchronizer and per-partition reset pipelines
// ---------------------------------------------------------------------------

module cxp_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       ahb_reset,
  output logic       fabric_reset,
  output logic       fabric_reset_pending,
  output logic [3:0] slice_reset,
  output logic       tracker_reset
);

  logic reset_n_sync;
  logic reset_n_selected;

  // Synchronizer
  cxp_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n_sync  (reset_n_sync)
  );

  // Test mode bypass
  assign reset_n_selected = test_mode ? rst_n : reset_n_sync;

  // The AHB block takes the synchronizer output with no further register, so
  // that it leaves reset at the second edge after rst_n is first sampled high.
  assign ahb_reset = ~reset_n_selected;

  // Pipelines to each destination
  localparam int DESTINATIONS = 6;

  logic [DESTINATIONS-1:0] reset_stage_second;

  // One pipeline per destination, kept apart so that each can be placed
  // next to the partition it resets.
  for (genvar destination = 0; destination < DESTINATIONS; destination++) begin : g_pipeline
    logic stage_first;
    logic stage_second;

    (* keep *) always_ff @(posedge clk) begin
      stage_first  <= ~reset_n_selected;
      stage_second <= stage_first;
    end

    assign reset_stage_second[destination] = stage_second;
  end

  assign slice_reset   = reset_stage_second[3:0];
  assign tracker_reset = reset_stage_second[4];
  assign fabric_reset  = reset_stage_second[5];

  // The fabric ready registers drop one cycle ahead of the queue reset, so
  // that no request is accepted at the edge that clears the queues.
  assign fabric_reset_pending = g_pipeline[5].stage_first;

endmodule
