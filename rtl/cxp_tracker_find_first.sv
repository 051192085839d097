// ---------------------------------------------------------------------------
// cxp_tracker_find_first.sv  Lowest set bit of a 16-bit vector
// ---------------------------------------------------------------------------

module cxp_tracker_find_first (
  input  logic [15:0] request,
  output logic        found,
  output logic [3:0]  index
);

  // prefix OR in four levels
  logic [15:0] span_2;
  logic [15:0] span_4;
  logic [15:0] span_8;
  logic [15:0] span_16;
  logic [15:0] first;

  assign span_2  = request | {request[14:0], 1'b0};
  assign span_4  = span_2 | {span_2[13:0], 2'b0};
  assign span_8  = span_4 | {span_4[11:0], 4'b0};
  assign span_16 = span_8 | {span_8[7:0], 8'b0};

  assign found = span_16[15];
  assign first = request & ~{span_16[14:0], 1'b0};

  // one-hot to binary
  always_comb begin
    index = 4'd0;
    for (int bit_number = 0; bit_number < 16; bit_number++) begin
      index = index | ({4{first[bit_number]}} & 4'(bit_number));
    end
  end

endmodule
