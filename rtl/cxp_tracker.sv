// ---------------------------------------------------------------------------
// cxp_tracker.sv  Link message tracker partition
// ---------------------------------------------------------------------------

module cxp_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         init_done,
  output logic         ready,

  input  logic [3:0]   fwd_req,
  output logic [3:0]   fwd_grant,
  input  logic         fwd_kind,
  input  logic [37:0]  fwd_addr,
  input  logic         fwd_inv,
  input  logic [23:0]  fwd_txn,
  input  logic [11:0]  fwd_src,
  input  logic         fwd_eb_valid,
  input  logic [5:0]   fwd_eb_index,

  output logic         cmp_valid,
  output logic [1:0]   cmp_slice,
  output logic [5:0]   cmp_eb_index,

  output logic         ans_valid,
  input  logic         ans_ready,
  output logic [23:0]  ans_txn,
  output logic [11:0]  ans_src,
  output logic [1:0]   ans_state,

  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  input  logic         lnk_tx_credit,
  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  output logic         lnk_rx_credit,
  output logic         lnk_proxy_up,
  input  logic         lnk_link_up,

  output logic         link_active,
  output logic         evt_link_fatal,
  output logic         evt_rx_drop,
  output logic [7:0]   rx_drop_entry
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  logic link_active_now;
  logic link_rise;

  cxp_tracker_link_state u_link_state (
    .clk             (clk),
    .rst             (rst),
    .init_done       (init_done),
    .ready           (ready),
    .lnk_link_up     (lnk_link_up),
    .lnk_proxy_up    (lnk_proxy_up),
    .link_active     (link_active),
    .link_active_now (link_active_now),
    .link_rise       (link_rise),
    .evt_link_fatal  (evt_link_fatal)
  );

  // ---------------------------------------------------------------------------
  // Forward grant
  // ---------------------------------------------------------------------------

  logic entry_available;
  logic tx_room;
  logic grant_pending;

  assign grant_pending = fwd_grant != 4'd0;

  cxp_tracker_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (fwd_req),
    .enable  (link_active & entry_available & tx_room),
    .grant   (fwd_grant)
  );

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  logic [7:0]  next_entry;
  logic [1:0]  grant_slice;

  logic        capture_valid;
  logic [7:0]  capture_entry;
  logic [1:0]  capture_slice;
  logic        capture_kind;
  logic [37:0] capture_addr;
  logic        capture_inv;
  logic [23:0] capture_txn;
  logic [11:0] capture_src;
  logic        capture_eb_valid;
  logic [5:0]  capture_eb_index;

  assign grant_slice[0] = fwd_grant[1] | fwd_grant[3];
  assign grant_slice[1] = fwd_grant[2] | fwd_grant[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= grant_pending;
    end
  end

  logic capture_clock;

  cxp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (grant_pending),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  // the merged forward bus is valid only in the grant cycle
  always_ff @(posedge capture_clock) begin
    capture_entry    <= next_entry;
    capture_slice    <= grant_slice;
    capture_kind     <= fwd_kind;
    capture_addr     <= fwd_addr;
    capture_inv      <= fwd_inv;
    capture_txn      <= fwd_txn;
    capture_src      <= fwd_src;
    capture_eb_valid <= fwd_eb_valid;
    capture_eb_index <= fwd_eb_index;
  end

  // ---------------------------------------------------------------------------
  // Free map and entry table
  // ---------------------------------------------------------------------------

  logic        check_valid;
  logic [1:0]  check_type;
  logic [1:0]  check_state;
  logic [7:0]  check_entry;
  logic [15:0] check_entry_high;
  logic [15:0] check_entry_low;
  logic        lookup_busy;
  logic        lookup_kind;
  logic        decide_valid;
  logic [7:0]  decide_entry;
  logic        table_read;
  logic        accept;
  logic [63:0] entry_data;
  logic [63:0] read_data;

  cxp_tracker_free_map u_free_map (
    .clk             (clk),
    .rst             (rst),
    .ready           (ready),
    .take            (grant_pending),
    .next_entry      (next_entry),
    .entry_available (entry_available),
    .write_valid     (capture_valid),
    .write_entry     (capture_entry),
    .write_kind      (capture_kind),
    .lookup_entry    (check_entry),
    .lookup_high     (check_entry_high),
    .lookup_low      (check_entry_low),
    .lookup_busy     (lookup_busy),
    .lookup_kind     (lookup_kind),
    .release_valid   (accept),
    .release_entry   (decide_entry)
  );

  // entry layout
  assign entry_data[23:0]  = capture_txn;
  assign entry_data[35:24] = capture_src;
  assign entry_data[41:36] = capture_eb_index;
  assign entry_data[42]    = capture_eb_valid;
  assign entry_data[44:43] = capture_slice;
  assign entry_data[45]    = capture_kind;
  assign entry_data[63:46] = 18'd0;

  // The entry is read for every busy entry in the decision stage, accepted
  // or not, to keep the accept logic out of the macro input path.
  cxp_tracker_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (capture_valid),
    .write_entry (capture_entry),
    .write_data  (entry_data),
    .read_valid  (table_read),
    .read_entry  (decide_entry),
    .read_data   (read_data)
  );

  // ---------------------------------------------------------------------------
  // Transmit path
  // ---------------------------------------------------------------------------

  cxp_tracker_tx_queue u_tx_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_active       (link_active),
    .link_active_now   (link_active_now),
    .grant_pending     (grant_pending),
    .room              (tx_room),
    .push              (capture_valid),
    .push_kind         (capture_kind),
    .push_inv          (capture_inv),
    .push_entry        (capture_entry),
    .push_addr         ({capture_addr, capture_slice}),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit     (lnk_tx_credit)
  );

  // ---------------------------------------------------------------------------
  // Receive path
  // ---------------------------------------------------------------------------

  logic       answer_room;
  logic       consume;
  logic       read_valid;
  logic       read_snoop;
  logic [1:0] read_state;

  cxp_tracker_rx_queue u_rx_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_active     (link_active),
    .link_active_now (link_active_now),
    .link_rise       (link_rise),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_type     (lnk_rx_data[1:0]),
    .lnk_rx_state    (lnk_rx_data[3:2]),
    .lnk_rx_entry    (lnk_rx_data[15:8]),
    .lnk_rx_credit   (lnk_rx_credit),
    .answer_room     (answer_room),
    .consume         (consume),
    .check_valid     (check_valid),
    .check_type      (check_type),
    .check_state     (check_state),
    .check_entry     (check_entry),
    .check_entry_high (check_entry_high),
    .check_entry_low  (check_entry_low)
  );

  cxp_tracker_rx_check u_rx_check (
    .clk           (clk),
    .rst           (rst),
    .check_valid   (check_valid),
    .check_type    (check_type),
    .check_state   (check_state),
    .check_entry   (check_entry),
    .lookup_busy   (lookup_busy),
    .lookup_kind   (lookup_kind),
    .decide_valid  (decide_valid),
    .decide_entry  (decide_entry),
    .table_read    (table_read),
    .accept        (accept),
    .read_valid    (read_valid),
    .read_snoop    (read_snoop),
    .read_state    (read_state),
    .evt_rx_drop   (evt_rx_drop),
    .rx_drop_entry (rx_drop_entry)
  );

  cxp_tracker_answer u_answer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_snoop   (read_snoop),
    .read_state   (read_state),
    .read_data    (read_data[44:0]),
    .consume      (consume),
    .decide_valid (decide_valid),
    .answer_room  (answer_room),
    .ans_valid    (ans_valid),
    .ans_ready    (ans_ready),
    .ans_txn      (ans_txn),
    .ans_src      (ans_src),
    .ans_state    (ans_state),
    .cmp_valid    (cmp_valid),
    .cmp_slice    (cmp_slice),
    .cmp_eb_index (cmp_eb_index)
  );

endmodule
