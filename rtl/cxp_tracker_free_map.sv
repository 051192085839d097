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

  input  logic [7:0]  lookup_entry,
  input  logic [15:0] lookup_high,
  input  logic [15:0] lookup_low,
  output logic       lookup_busy,
  output logic       lookup_kind,

  input  logic       release_valid,
  input  logic [7:0] release_entry
);

  // An entry is available, held (a candidate or in the write stage) or busy,
  // and only a busy entry passes the receive check. A picked entry leaves
  // the available map one cycle late and is masked from the search until
  // then, which keeps the clear out of the search loop.
  logic [255:0] available;
  logic [255:0] kind;

  logic [1:0]   candidate_count;
  logic [7:0]   candidate_first;
  logic [7:0]   candidate_second;

  logic         picked_valid;
  logic [7:0]   picked_entry;
  logic [255:0] searched;

  // ---------------------------------------------------------------------------
  // Find-first search, group stage
  // ---------------------------------------------------------------------------

  logic [15:0]  group_any;
  logic [3:0]   group_low [16];
  logic [15:0]  group_any_last;
  logic [3:0]   group_low_last [16];

  for (genvar group = 0; group < 16; group++) begin : g_group
    cxp_tracker_find_first u_find_bit (
      .request (searched[16*group +: 16]),
      .found   (group_any[group]),
      .index   (group_low[group])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any_last <= 16'd0;
    end else begin
      group_any_last <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_low_last[group] <= group_low[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Find-first search, select stage
  // ---------------------------------------------------------------------------

  // The group results are a cycle old and can still offer the entry picked
  // in the previous cycle, so that group is passed over for one cycle. The
  // selection stays one-hot up to the candidate registers to keep this
  // stage short.
  logic [15:0]  group_stale;
  logic [15:0]  group_usable;
  logic [15:0]  usable_span_2;
  logic [15:0]  usable_span_4;
  logic [15:0]  usable_span_8;
  logic [15:0]  usable_span_16;
  logic [15:0]  group_first;
  logic         search_found;
  logic [3:0]   group_index;
  logic [3:0]   found_low;
  logic [7:0]   found_index;

  assign group_usable = group_any_last & ~group_stale;

  // lowest usable group
  assign usable_span_2  = group_usable | {group_usable[14:0], 1'b0};
  assign usable_span_4  = usable_span_2 | {usable_span_2[13:0], 2'b0};
  assign usable_span_8  = usable_span_4 | {usable_span_4[11:0], 4'b0};
  assign usable_span_16 = usable_span_8 | {usable_span_8[7:0], 8'b0};

  assign search_found = usable_span_16[15];
  assign group_first  = group_usable & ~{usable_span_16[14:0], 1'b0};

  always_comb begin
    group_index = 4'd0;
    found_low   = 4'd0;
    for (int group = 0; group < 16; group++) begin
      group_index = group_index | ({4{group_first[group]}} & 4'(group));
      found_low   = found_low | ({4{group_first[group]}} & group_low_last[group]);
    end
  end

  assign found_index = {group_index, found_low};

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

  logic [15:0]  picked_high;
  logic [15:0]  picked_low;
  logic [255:0] picked_one_hot;
  logic [15:0]  release_high;
  logic [15:0]  release_low;
  logic [255:0] release_one_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= 1'b0;
      group_stale  <= 16'd0;
    end else begin
      picked_valid <= load;
      group_stale  <= {16{load}} & group_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      picked_entry <= found_index;
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_decode
    assign picked_high[group]  = picked_valid & (picked_entry[7:4] == 4'(group));
    assign picked_low[group]   = picked_entry[3:0] == 4'(group);
    assign release_high[group] = release_valid & (release_entry[7:4] == 4'(group));
    assign release_low[group]  = release_entry[3:0] == 4'(group);
  end

  for (genvar group = 0; group < 16; group++) begin : g_one_hot
    assign picked_one_hot[16*group +: 16]  = {16{picked_high[group]}} & picked_low;
    assign release_one_hot[16*group +: 16] = {16{release_high[group]}} & release_low;
  end

  assign searched = available & ~picked_one_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= {256{1'b1}};
    end else begin
      available <= searched | release_one_hot;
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

  assign held_first  = (candidate_count != 2'd0) & (candidate_first == lookup_entry);
  assign held_second = (candidate_count == 2'd2) & (candidate_second == lookup_entry);
  assign held_write  = write_valid & (write_entry == lookup_entry);

  logic [15:0] group_available;
  logic [15:0] group_kind;
  logic        entry_available_bit;
  logic        entry_kind_bit;

  for (genvar group = 0; group < 16; group++) begin : g_lookup
    assign group_available[group] = |(available[16*group +: 16] & lookup_low);
    assign group_kind[group]      = |(kind[16*group +: 16] & lookup_low);
  end

  assign entry_available_bit = |(group_available & lookup_high);
  assign entry_kind_bit      = |(group_kind & lookup_high);

  assign lookup_busy = ~entry_available_bit & ~held_first & ~held_second & ~held_write;
  assign lookup_kind = entry_kind_bit;

endmodule
