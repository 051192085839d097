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
  input  logic       check_busy,
  input  logic       check_kind,
  output logic       accept,

  output logic       read_valid,
  output logic       read_snoop,
  output logic [1:0] read_state,

  output logic       evt_rx_drop,
  output logic [7:0] rx_drop_entry
);

  // type 1 answers a forwarded snoop (kind 0), type 2 a back-invalidate
  // (kind 1), and types 0 and 3 match nothing
  logic type_match;

  assign type_match = ((check_type == 2'd1) & ~check_kind) | ((check_type == 2'd2) & check_kind);
  assign accept     = check_valid & check_busy & type_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      evt_rx_drop <= 1'b0;
    end else begin
      read_valid  <= accept;
      evt_rx_drop <= check_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_snoop <= ~check_kind;
      read_state <= check_state;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid & ~accept) begin
      rx_drop_entry <= check_entry;
    end
  end

endmodule
