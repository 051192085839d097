// ---------------------------------------------------------------------------
// cxp_tracker_arbiter.sv  Round-robin grant among the four slices
// ---------------------------------------------------------------------------

module cxp_tracker_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant
);

  logic [1:0] last_slice;
  logic [3:0] eligible;
  logic       pick_found;
  logic [1:0] pick_slice;

  // A slice still shows the popped message on fwd_req in its grant cycle,
  // so it is never granted again in the next cycle.
  assign eligible = request & ~grant;

  // search from the slice after the last grant
  always_comb begin
    logic [1:0] slice;
    pick_found = 1'b0;
    pick_slice = last_slice;
    for (int offset = 4; offset >= 1; offset--) begin
      slice = last_slice + 2'(offset);
      if (eligible[slice]) begin
        pick_found = 1'b1;
        pick_slice = slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant      <= 4'd0;
      last_slice <= 2'd3;
    end else if (enable & pick_found) begin
      grant      <= 4'd1 << pick_slice;
      last_slice <= pick_slice;
    end else begin
      grant      <= 4'd0;
    end
  end

endmodule
