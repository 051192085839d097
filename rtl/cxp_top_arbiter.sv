// ---------------------------------------------------------------------------
// cxp_top_arbiter.sv  Round-robin arbiter for three requesters
// ---------------------------------------------------------------------------

module cxp_top_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] request,
  input  logic       accept,
  output logic [2:0] select
);

  logic [1:0] last_grant;

  // Priority rotates so the last winner ranks lowest
  always_comb begin
    select = 3'b000;
    case (last_grant)
      2'd0: begin
        if (request[1])
          select = 3'b010;
        else if (request[2])
          select = 3'b100;
        else if (request[0])
          select = 3'b001;
      end
      2'd1: begin
        if (request[2])
          select = 3'b100;
        else if (request[0])
          select = 3'b001;
        else if (request[1])
          select = 3'b010;
      end
      default: begin
        if (request[0])
          select = 3'b001;
        else if (request[1])
          select = 3'b010;
        else if (request[2])
          select = 3'b100;
      end
    endcase
  end

  // The pointer moves only when the selected request is taken
  always_ff @(posedge clk) begin
    if (reset)
      last_grant <= 2'd2;
    else if (accept & select[0])
      last_grant <= 2'd0;
    else if (accept & select[1])
      last_grant <= 2'd1;
    else if (accept & select[2])
      last_grant <= 2'd2;
  end

endmodule
