// ---------------------------------------------------------------------------
// cxp_top_weighted_arbiter.sv  Round-robin over four slots, two for request 2
// ---------------------------------------------------------------------------

module cxp_top_weighted_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] request,
  input  logic       accept,
  output logic [2:0] select
);

  // Slot order 0, 2, 1, 2: request 2 owns slots 1 and 3
  logic [3:0] slot_request;
  logic [1:0] last_slot;
  logic [1:0] chosen_slot;
  logic       chosen;

  assign slot_request = {request[2], request[1], request[2], request[0]};

  always_comb begin
    chosen      = 1'b0;
    chosen_slot = last_slot;
    for (int step = 1; step <= 4; step++) begin
      if (!chosen && slot_request[2'(last_slot + 2'(step))]) begin
        chosen      = 1'b1;
        chosen_slot = 2'(last_slot + 2'(step));
      end
    end
  end

  always_comb begin
    select = 3'b000;
    if (chosen) begin
      case (chosen_slot)
        2'd0:    select = 3'b001;
        2'd2:    select = 3'b010;
        default: select = 3'b100;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_slot <= 2'd3;
    else if (accept & chosen)
      last_slot <= chosen_slot;
  end

endmodule
