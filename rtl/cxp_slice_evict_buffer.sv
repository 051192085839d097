// ---------------------------------------------------------------------------
// cxp_slice_evict_buffer.sv  Eviction buffer with line-address match
// ---------------------------------------------------------------------------

module cxp_slice_evict_buffer #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [37:0] lookup_addr,
  output logic        lookup_hit,
  input  logic        alloc,
  input  logic [37:0] alloc_addr,
  output logic [5:0]  alloc_index,
  input  logic        free,
  input  logic [5:0]  free_index
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] vacant;
  logic [ENTRIES-1:0] vacant_below;
  logic [ENTRIES-1:0] first_vacant;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] entry_clk;
  logic [37:0]        line [ENTRIES];

  // ---------------------------------------------------------------------------
  // Lowest vacant entry
  // ---------------------------------------------------------------------------

  assign vacant = ~valid;

  // Prefix OR in log steps keeps the search shallow at 48 entries.
  always_comb begin
    vacant_below = vacant << 1;
    for (int level = 0; level < LEVELS; level++) begin
      vacant_below = vacant_below | (vacant_below << (1 << level));
    end
  end

  assign first_vacant = vacant & ~vacant_below;

  always_comb begin
    alloc_index = 6'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_index = alloc_index | ({6{first_vacant[i]}} & 6'(i));
    end
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_mask
    assign write[i]        = alloc & first_vacant[i];
    assign release_mask[i] = free & (free_index == 6'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= (valid | write) & ~release_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries and match
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    cxp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[i]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [37:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= alloc_addr;
    end

    assign line[i] = stored;

    assign match[i] = valid[i] & (line[i] == lookup_addr);
  end

  assign lookup_hit = |match;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!alloc || vacant != '0);
      assert (!free || free_index < 6'(ENTRIES));
      assert (!free || (valid & release_mask) != '0);
    end
  end

endmodule
