// ---------------------------------------------------------------------------
// cxp_tracker_rx_check.sv  Receive check against busy and kind bits
// ---------------------------------------------------------------------------

module cxp_tracker_rx_check (
  input  logic       clk,
  input  logic       rst,

  input  logic       check_valid,
  input  logic [1:0] check_type,
  input  logic [1:0] check_state,
  input  logic [7:0] check_entry,
  input  logic       lookup_busy,
  input  logic       lookup_kind,

  output logic       decide_valid,
  output logic [7:0] decide_entry,
  output logic       table_read,
  output logic       accept,

  output logic       read_valid,
  output logic       read_snoop,
  output logic [1:0] read_state,

  output logic       evt_rx_drop,
  output logic [7:0] rx_drop_entry
);

  // ---------------------------------------------------------------------------
  // Lookup stage
  // ---------------------------------------------------------------------------

  logic [1:0] decide_type;
  logic [1:0] decide_state;
  logic       decide_busy;
  logic       decide_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      decide_type  <= check_type;
      decide_state <= check_state;
      decide_entry <= check_entry;
      decide_busy  <= lookup_busy;
      decide_kind  <= lookup_kind;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage
  // ---------------------------------------------------------------------------

  // The busy bit was looked up a cycle before the entry is freed, so an
  // answer that follows an accepted answer for the same entry in the next
  // cycle still sees it busy. It is caught here by comparing entries.
  logic       last_accept;
  logic [7:0] last_entry;
  logic       repeated;
  logic       type_match;

  // An entry that was not busy at lookup may be in its table write in this
  // cycle, so it is not read.
  assign table_read = decide_valid & decide_busy;

  assign repeated   = last_accept & (last_entry == decide_entry);
  assign type_match = ((decide_type == 2'd1) & ~decide_kind) | ((decide_type == 2'd2) & decide_kind);
  assign accept     = decide_valid & decide_busy & type_match & ~repeated;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_accept <= 1'b0;
      read_valid  <= 1'b0;
      evt_rx_drop <= 1'b0;
    end else begin
      last_accept <= accept;
      read_valid  <= accept;
      evt_rx_drop <= decide_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_entry <= decide_entry;
      read_snoop <= ~decide_kind;
      read_state <= decide_state;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid & ~accept) begin
      rx_drop_entry <= decide_entry;
    end
  end

endmodule
