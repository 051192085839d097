// ---------------------------------------------------------------------------
// cxp_tracker_free_map.sv  Free-entry map with find-first search
// ---------------------------------------------------------------------------

module cxp_tracker_free_map (
  input  logic       clk,
  input  logic       rst,
  output logic       ready,

  input  logic       take,
  output logic [7:0] next_entry,
  output logic       entry_available,

  input  logic       write_valid,
  input  logic [7:0] write_entry,
  input  logic       write_kind,

  input  logic [7:0] check_entry,
  output logic       check_busy,
  output logic       check_kind,
  input  logic       release_entry
);

  // An entry is in exactly one of four places: the available map, one of
  // the two candidate registers, the write stage (write_entry), or busy.
  // Only busy entries pass the receive check.
  logic [255:0] available;
  logic [255:0] kind;

  logic [1:0]   candidate_count;
  logic [7:0]   candidate_first;
  logic [7:0]   candidate_second;

  // ---------------------------------------------------------------------------
  // Find-first search
  // ---------------------------------------------------------------------------

  logic [15:0]  group_any;
  logic [15:0]  group_bit_first [16];
  logic [3:0]   group_bit_index [16];
  logic [15:0]  group_first;
  logic [3:0]   group_index;
  logic         search_found;
  logic [3:0]   found_low_index;
  logic [7:0]   found_index;
  logic [255:0] found_one_hot;

  for (genvar group = 0; group < 16; group++) begin : g_group
    cxp_tracker_find_first u_find_bit (
      .request (available[16*group +: 16]),
      .found   (group_any[group]),
      .first   (group_bit_first[group]),
      .index   (group_bit_index[group])
    );
  end

  cxp_tracker_find_first u_find_group (
    .request (group_any),
    .found   (search_found),
    .first   (group_first),
    .index   (group_index)
  );

  always_comb begin
    found_low_index = 4'd0;
    for (int group = 0; group < 16; group++) begin
      found_low_index = found_low_index | ({4{group_first[group]}} & group_bit_index[group]);
    end
  end

  assign found_index = {group_index, found_low_index};

  for (genvar group = 0; group < 16; group++) begin : g_one_hot
    assign found_one_hot[16*group +: 16] = {16{group_first[group]}} & group_bit_first[group];
  end

  // ---------------------------------------------------------------------------
  // Candidate registers
  // ---------------------------------------------------------------------------

  logic [1:0] remaining;
  logic       load;

  assign remaining = candidate_count - {1'b0, take};
  assign load      = search_found & (remaining != 2'd2);

  assign next_entry      = candidate_first;
  assign entry_available = (candidate_count == 2'd2) | ((candidate_count == 2'd1) & ~take);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_count <= 2'd0;
    end else begin
      candidate_count <= remaining + {1'b0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      candidate_first <= candidate_second;
    end
    if (load & (remaining == 2'd0)) begin
      candidate_first <= found_index;
    end
    if (load & (remaining == 2'd1)) begin
      candidate_second <= found_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (candidate_count == 2'd2) begin
      ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Available map
  // ---------------------------------------------------------------------------

  logic [15:0]  release_high;
  logic [15:0]  release_low;
  logic [255:0] release_one_hot;
  logic [255:0] load_one_hot;

  always_comb begin
    release_high = 16'd0;
    release_low  = 16'd0;
    release_high[check_entry[7:4]] = release_entry;
    release_low[check_entry[3:0]]  = 1'b1;
  end

  for (genvar group = 0; group < 16; group++) begin : g_release
    assign release_one_hot[16*group +: 16] = {16{release_high[group]}} & release_low;
  end

  assign load_one_hot = {256{load}} & found_one_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= {256{1'b1}};
    end else begin
      available <= (available & ~load_one_hot) | release_one_hot;
    end
  end

  // ---------------------------------------------------------------------------
  // Kind bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write_valid) begin
      kind[write_entry] <= write_kind;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive check lookup
  // ---------------------------------------------------------------------------

  logic held_first;
  logic held_second;
  logic held_write;

  assign held_first  = (candidate_count != 2'd0) & (candidate_first == check_entry);
  assign held_second = (candidate_count == 2'd2) & (candidate_second == check_entry);
  assign held_write  = write_valid & (write_entry == check_entry);

  assign check_busy = ~available[check_entry] & ~held_first & ~held_second & ~held_write;
  assign check_kind = kind[check_entry];

endmodule
