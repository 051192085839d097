// ---------------------------------------------------------------------------
// cxp_top.sv  Coherence proxy top level
// ---------------------------------------------------------------------------

module cxp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_snp_req_valid,
  output logic         fab_snp_req_ready,
  input  logic [95:0]  fab_snp_req_data,
  input  logic         fab_fill_valid,
  output logic         fab_fill_ready,
  input  logic [63:0]  fab_fill_data,
  output logic         fab_snp_rsp_valid,
  input  logic         fab_snp_rsp_ready,
  output logic [63:0]  fab_snp_rsp_data,

  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  input  logic         lnk_tx_credit,
  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  output logic         lnk_rx_credit,
  output logic         lnk_proxy_up,
  input  logic         lnk_link_up,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan_in[39:36] feeds the top's own chains, which exist only in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic       ahb_reset;
  logic       fabric_reset;
  logic       fabric_reset_pending;
  logic [3:0] slice_reset;
  logic       tracker_reset;

  cxp_top_reset u_reset (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .ahb_reset            (ahb_reset),
    .fabric_reset         (fabric_reset),
    .fabric_reset_pending (fabric_reset_pending),
    .slice_reset          (slice_reset),
    .tracker_reset        (tracker_reset)
  );

  // -------------------------------------------------------------------------
  // Partition nets
  // -------------------------------------------------------------------------

  logic [3:0]       slice_ready;
  logic [7:0]       credit_return;
  logic [3:0]       snp_valid;
  logic [37:0]      snp_addr;
  logic             snp_inv;
  logic [23:0]      snp_txn;
  logic [11:0]      snp_src;
  logic [3:0]       upd_valid;
  logic [37:0]      upd_addr;
  logic [1:0]       upd_kind;
  logic             upd_older;

  logic [3:0]       slice_rsp_valid;
  logic [3:0]       slice_rsp_ready;
  logic [3:0][23:0] slice_rsp_txn;
  logic [3:0][11:0] slice_rsp_src;

  logic [3:0]       slice_fwd_req;
  logic [3:0]       fwd_grant;
  logic [3:0]       slice_fwd_kind;
  logic [3:0][37:0] slice_fwd_addr;
  logic [3:0]       slice_fwd_inv;
  logic [3:0][23:0] slice_fwd_txn;
  logic [3:0][11:0] slice_fwd_src;
  logic [3:0]       slice_fwd_eb_valid;
  logic [3:0][5:0]  slice_fwd_eb_index;

  logic             fwd_kind;
  logic [37:0]      fwd_addr;
  logic             fwd_inv;
  logic [23:0]      fwd_txn;
  logic [11:0]      fwd_src;
  logic             fwd_eb_valid;
  logic [5:0]       fwd_eb_index;

  logic             cmp_valid;
  logic [1:0]       cmp_slice;
  logic [5:0]       cmp_eb_index;
  logic [3:0]       slice_cmp_valid;

  logic [3:0]       slice_evt_forward;
  logic [3:0]       slice_evt_local;
  logic [3:0]       slice_evt_back_inv;

  logic             tracker_ready;
  logic             ans_valid;
  logic             ans_ready;
  logic [23:0]      ans_txn;
  logic [11:0]      ans_src;
  logic [1:0]       ans_state;
  logic             link_active;
  logic             evt_link_fatal;
  logic             evt_rx_drop;
  logic [7:0]       rx_drop_entry;

  logic             forward_all;
  logic             link_fatal;

  // -------------------------------------------------------------------------
  // Initialization
  // -------------------------------------------------------------------------

  logic init_done;
  logic proxy_ready;
  logic accept_enable;

  always_ff @(posedge clk) begin
    if (fabric_reset)
      init_done <= 1'b0;
    else
      init_done <= &slice_ready;
  end

  assign proxy_ready   = init_done & tracker_ready;
  assign accept_enable = proxy_ready & link_active & ~link_fatal & ~fabric_reset_pending;

  // -------------------------------------------------------------------------
  // Fabric requests
  // -------------------------------------------------------------------------

  logic snoop_accepted;
  logic fill_accepted;

  cxp_top_request u_request (
    .clk               (clk),
    .reset             (fabric_reset),
    .scan_en           (scan_en),
    .accept_enable     (accept_enable),
    .fab_snp_req_valid (fab_snp_req_valid),
    .fab_snp_req_ready (fab_snp_req_ready),
    .fab_snp_req_data  (fab_snp_req_data),
    .fab_fill_valid    (fab_fill_valid),
    .fab_fill_ready    (fab_fill_ready),
    .fab_fill_data     (fab_fill_data),
    .snoop_accepted    (snoop_accepted),
    .fill_accepted     (fill_accepted),
    .credit_return     (credit_return),
    .snp_valid         (snp_valid),
    .snp_addr          (snp_addr),
    .snp_inv           (snp_inv),
    .snp_txn           (snp_txn),
    .snp_src           (snp_src),
    .upd_valid         (upd_valid),
    .upd_addr          (upd_addr),
    .upd_kind          (upd_kind),
    .upd_older         (upd_older)
  );

  // -------------------------------------------------------------------------
  // Tag slices
  // -------------------------------------------------------------------------

  cxp_slice u_slice0 (
    .clk          (clk),
    .rst          (slice_reset[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .ready        (slice_ready[0]),
    .fwd_all      (forward_all),
    .snp_valid    (snp_valid[0]),
    .snp_addr     (snp_addr),
    .snp_inv      (snp_inv),
    .snp_txn      (snp_txn),
    .snp_src      (snp_src),
    .upd_valid    (upd_valid[0]),
    .upd_addr     (upd_addr),
    .upd_kind     (upd_kind),
    .upd_older    (upd_older),
    .credit       (credit_return[1:0]),
    .rsp_valid    (slice_rsp_valid[0]),
    .rsp_ready    (slice_rsp_ready[0]),
    .rsp_txn      (slice_rsp_txn[0]),
    .rsp_src      (slice_rsp_src[0]),
    .fwd_req      (slice_fwd_req[0]),
    .fwd_grant    (fwd_grant[0]),
    .fwd_kind     (slice_fwd_kind[0]),
    .fwd_addr     (slice_fwd_addr[0]),
    .fwd_inv      (slice_fwd_inv[0]),
    .fwd_txn      (slice_fwd_txn[0]),
    .fwd_src      (slice_fwd_src[0]),
    .fwd_eb_valid (slice_fwd_eb_valid[0]),
    .fwd_eb_index (slice_fwd_eb_index[0]),
    .cmp_valid    (slice_cmp_valid[0]),
    .cmp_eb_index (cmp_eb_index),
    .evt_forward  (slice_evt_forward[0]),
    .evt_local    (slice_evt_local[0]),
    .evt_back_inv (slice_evt_back_inv[0])
  );

  cxp_slice u_slice1 (
    .clk          (clk),
    .rst          (slice_reset[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .ready        (slice_ready[1]),
    .fwd_all      (forward_all),
    .snp_valid    (snp_valid[1]),
    .snp_addr     (snp_addr),
    .snp_inv      (snp_inv),
    .snp_txn      (snp_txn),
    .snp_src      (snp_src),
    .upd_valid    (upd_valid[1]),
    .upd_addr     (upd_addr),
    .upd_kind     (upd_kind),
    .upd_older    (upd_older),
    .credit       (credit_return[3:2]),
    .rsp_valid    (slice_rsp_valid[1]),
    .rsp_ready    (slice_rsp_ready[1]),
    .rsp_txn      (slice_rsp_txn[1]),
    .rsp_src      (slice_rsp_src[1]),
    .fwd_req      (slice_fwd_req[1]),
    .fwd_grant    (fwd_grant[1]),
    .fwd_kind     (slice_fwd_kind[1]),
    .fwd_addr     (slice_fwd_addr[1]),
    .fwd_inv      (slice_fwd_inv[1]),
    .fwd_txn      (slice_fwd_txn[1]),
    .fwd_src      (slice_fwd_src[1]),
    .fwd_eb_valid (slice_fwd_eb_valid[1]),
    .fwd_eb_index (slice_fwd_eb_index[1]),
    .cmp_valid    (slice_cmp_valid[1]),
    .cmp_eb_index (cmp_eb_index),
    .evt_forward  (slice_evt_forward[1]),
    .evt_local    (slice_evt_local[1]),
    .evt_back_inv (slice_evt_back_inv[1])
  );

  cxp_slice u_slice2 (
    .clk          (clk),
    .rst          (slice_reset[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .ready        (slice_ready[2]),
    .fwd_all      (forward_all),
    .snp_valid    (snp_valid[2]),
    .snp_addr     (snp_addr),
    .snp_inv      (snp_inv),
    .snp_txn      (snp_txn),
    .snp_src      (snp_src),
    .upd_valid    (upd_valid[2]),
    .upd_addr     (upd_addr),
    .upd_kind     (upd_kind),
    .upd_older    (upd_older),
    .credit       (credit_return[5:4]),
    .rsp_valid    (slice_rsp_valid[2]),
    .rsp_ready    (slice_rsp_ready[2]),
    .rsp_txn      (slice_rsp_txn[2]),
    .rsp_src      (slice_rsp_src[2]),
    .fwd_req      (slice_fwd_req[2]),
    .fwd_grant    (fwd_grant[2]),
    .fwd_kind     (slice_fwd_kind[2]),
    .fwd_addr     (slice_fwd_addr[2]),
    .fwd_inv      (slice_fwd_inv[2]),
    .fwd_txn      (slice_fwd_txn[2]),
    .fwd_src      (slice_fwd_src[2]),
    .fwd_eb_valid (slice_fwd_eb_valid[2]),
    .fwd_eb_index (slice_fwd_eb_index[2]),
    .cmp_valid    (slice_cmp_valid[2]),
    .cmp_eb_index (cmp_eb_index),
    .evt_forward  (slice_evt_forward[2]),
    .evt_local    (slice_evt_local[2]),
    .evt_back_inv (slice_evt_back_inv[2])
  );

  cxp_slice u_slice3 (
    .clk          (clk),
    .rst          (slice_reset[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .ready        (slice_ready[3]),
    .fwd_all      (forward_all),
    .snp_valid    (snp_valid[3]),
    .snp_addr     (snp_addr),
    .snp_inv      (snp_inv),
    .snp_txn      (snp_txn),
    .snp_src      (snp_src),
    .upd_valid    (upd_valid[3]),
    .upd_addr     (upd_addr),
    .upd_kind     (upd_kind),
    .upd_older    (upd_older),
    .credit       (credit_return[7:6]),
    .rsp_valid    (slice_rsp_valid[3]),
    .rsp_ready    (slice_rsp_ready[3]),
    .rsp_txn      (slice_rsp_txn[3]),
    .rsp_src      (slice_rsp_src[3]),
    .fwd_req      (slice_fwd_req[3]),
    .fwd_grant    (fwd_grant[3]),
    .fwd_kind     (slice_fwd_kind[3]),
    .fwd_addr     (slice_fwd_addr[3]),
    .fwd_inv      (slice_fwd_inv[3]),
    .fwd_txn      (slice_fwd_txn[3]),
    .fwd_src      (slice_fwd_src[3]),
    .fwd_eb_valid (slice_fwd_eb_valid[3]),
    .fwd_eb_index (slice_fwd_eb_index[3]),
    .cmp_valid    (slice_cmp_valid[3]),
    .cmp_eb_index (cmp_eb_index),
    .evt_forward  (slice_evt_forward[3]),
    .evt_local    (slice_evt_local[3]),
    .evt_back_inv (slice_evt_back_inv[3])
  );

  // -------------------------------------------------------------------------
  // Forward bus and completions
  // -------------------------------------------------------------------------

  cxp_top_forward u_forward (
    .slice_fwd_kind     (slice_fwd_kind),
    .slice_fwd_addr     (slice_fwd_addr),
    .slice_fwd_inv      (slice_fwd_inv),
    .slice_fwd_txn      (slice_fwd_txn),
    .slice_fwd_src      (slice_fwd_src),
    .slice_fwd_eb_valid (slice_fwd_eb_valid),
    .slice_fwd_eb_index (slice_fwd_eb_index),
    .fwd_grant          (fwd_grant),
    .fwd_kind           (fwd_kind),
    .fwd_addr           (fwd_addr),
    .fwd_inv            (fwd_inv),
    .fwd_txn            (fwd_txn),
    .fwd_src            (fwd_src),
    .fwd_eb_valid       (fwd_eb_valid),
    .fwd_eb_index       (fwd_eb_index),
    .cmp_valid          (cmp_valid),
    .cmp_slice          (cmp_slice),
    .slice_cmp_valid    (slice_cmp_valid)
  );

  // -------------------------------------------------------------------------
  // Reserved link fields
  // -------------------------------------------------------------------------

  // The zero fields are tied here rather than taken from the tracker, whose
  // timing view has no arc for a constant pin and leaves those ports unclocked.
  logic [127:0] tracker_tx_data;

  assign lnk_tx_data[2:0]    = tracker_tx_data[2:0];
  assign lnk_tx_data[7:3]    = 5'd0;
  assign lnk_tx_data[55:8]   = tracker_tx_data[55:8];
  assign lnk_tx_data[127:56] = 72'd0;

  // -------------------------------------------------------------------------
  // Tracker
  // -------------------------------------------------------------------------

  cxp_tracker u_tracker (
    .clk               (clk),
    .rst               (tracker_reset),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:32]),
    .scan_out          (scan_out[35:32]),
    .init_done         (init_done),
    .ready             (tracker_ready),
    .fwd_req           (slice_fwd_req),
    .fwd_grant         (fwd_grant),
    .fwd_kind          (fwd_kind),
    .fwd_addr          (fwd_addr),
    .fwd_inv           (fwd_inv),
    .fwd_txn           (fwd_txn),
    .fwd_src           (fwd_src),
    .fwd_eb_valid      (fwd_eb_valid),
    .fwd_eb_index      (fwd_eb_index),
    .cmp_valid         (cmp_valid),
    .cmp_slice         (cmp_slice),
    .cmp_eb_index      (cmp_eb_index),
    .ans_valid         (ans_valid),
    .ans_ready         (ans_ready),
    .ans_txn           (ans_txn),
    .ans_src           (ans_src),
    .ans_state         (ans_state),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_data       (tracker_tx_data),
    .lnk_tx_credit     (lnk_tx_credit),
    .lnk_rx_valid      (lnk_rx_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit     (lnk_rx_credit),
    .lnk_proxy_up      (lnk_proxy_up),
    .lnk_link_up       (lnk_link_up),
    .link_active       (link_active),
    .evt_link_fatal    (evt_link_fatal),
    .evt_rx_drop       (evt_rx_drop),
    .rx_drop_entry     (rx_drop_entry)
  );

  // -------------------------------------------------------------------------
  // Snoop responses
  // -------------------------------------------------------------------------

  cxp_top_response u_response (
    .clk               (clk),
    .reset             (fabric_reset),
    .scan_en           (scan_en),
    .slice_rsp_valid   (slice_rsp_valid),
    .slice_rsp_ready   (slice_rsp_ready),
    .slice_rsp_txn     (slice_rsp_txn),
    .slice_rsp_src     (slice_rsp_src),
    .ans_valid         (ans_valid),
    .ans_ready         (ans_ready),
    .ans_txn           (ans_txn),
    .ans_src           (ans_src),
    .ans_state         (ans_state),
    .fab_snp_rsp_valid (fab_snp_rsp_valid),
    .fab_snp_rsp_ready (fab_snp_rsp_ready),
    .fab_snp_rsp_data  (fab_snp_rsp_data)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  cxp_top_ahb u_ahb (
    .clk              (clk),
    .reset            (ahb_reset),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .forward_all      (forward_all),
    .link_fatal       (link_fatal),
    .init_done        (proxy_ready),
    .link_active      (link_active),
    .link_fatal_event (evt_link_fatal),
    .rx_drop_event    (evt_rx_drop),
    .rx_drop_entry    (rx_drop_entry),
    .snoop_accepted   (snoop_accepted),
    .fill_accepted    (fill_accepted),
    .local_event      (slice_evt_local),
    .forward_event    (slice_evt_forward),
    .back_inv_event   (slice_evt_back_inv)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  assign scan_out[39:36] = 4'd0;

endmodule
