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
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] idle_lowest;
  logic [ENTRIES-1:0] alloc_lowest;
  logic [6:0]         idle_lowest_index;
  logic [6:0]         alloc_lowest_index;
  logic               free_in_range;
  logic               idle_takes_free;
  logic               alloc_takes_free;
  logic [ENTRIES-1:0] choice_if_idle;
  logic [ENTRIES-1:0] choice_if_alloc;
  logic [5:0]         index_if_idle;
  logic [5:0]         index_if_alloc;
  logic [5:0]         choice_index;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] entry_clk;
  logic [37:0]        line [ENTRIES];

  function automatic logic [ENTRIES-1:0] lowest_clear(input logic [ENTRIES-1:0] used);
    logic [ENTRIES-1:0] clear_bits;
    logic [ENTRIES-1:0] below;
    clear_bits = ~used;
    below      = clear_bits << 1;
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
    return clear_bits & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_mask
    assign release_mask[i] = free & (free_index == 6'(i));
  end

  assign write = {ENTRIES{alloc}} & choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= (valid | write) & ~release_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Next free entry
  // ---------------------------------------------------------------------------

  // The entry for the next allocation is chosen a cycle ahead for both
  // outcomes of this cycle, so the late alloc only steers a multiplexer.
  // A freed entry clears one bit, so the lowest clear entry is either the
  // one found from the registers alone or the freed one. The late free
  // index then only goes through a 7-bit compare.
  assign idle_lowest        = lowest_clear(valid);
  assign alloc_lowest       = lowest_clear(valid | choice);
  assign idle_lowest_index  = {~|idle_lowest, encode(idle_lowest)};
  assign alloc_lowest_index = {~|alloc_lowest, encode(alloc_lowest)};

  assign free_in_range    = free & (free_index < 6'(ENTRIES));
  assign idle_takes_free  = free_in_range & ({1'b0, free_index} < idle_lowest_index);
  assign alloc_takes_free = free_in_range & ({1'b0, free_index} < alloc_lowest_index);

  assign choice_if_idle  = idle_takes_free ? release_mask : idle_lowest;
  assign choice_if_alloc = alloc_takes_free ? release_mask : alloc_lowest;
  assign index_if_idle   = idle_takes_free ? free_index : idle_lowest_index[5:0];
  assign index_if_alloc  = alloc_takes_free ? free_index : alloc_lowest_index[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      choice       <= ENTRIES'(1);
      choice_index <= 6'd0;
    end
    else if (alloc) begin
      choice       <= choice_if_alloc;
      choice_index <= index_if_alloc;
    end
    else begin
      choice       <= choice_if_idle;
      choice_index <= index_if_idle;
    end
  end

  assign alloc_index = choice_index;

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

  // The checks are armed only by a reset held for the minimum 4 cycles. The
  // power-up state is arbitrary, and a shorter pulse from the random start of
  // the reset pipeline leaves the registers that feed the unit unreset.
`ifndef SYNTHESIS
  localparam int RESET_CYCLES_MIN = 4;

  int unsigned reset_cycles = 0;
  bit          checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 0;
    end else if (reset_cycles < RESET_CYCLES_MIN) begin
      reset_cycles <= reset_cycles + 1;
    end

    if (rst && reset_cycles >= RESET_CYCLES_MIN - 1) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!alloc || choice != '0);
      assert ((choice & valid) == '0);
      assert (!free || free_index < 6'(ENTRIES));
      assert (!free || (valid & release_mask) != '0);
    end
  end
`endif

endmodule
