// ---------------------------------------------------------------------------
// cxp_xcheck_tb.sv  Four-state reset testbench of the whole proxy
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module cxp_xcheck_tb;

  localparam real PERIOD_NS     = 1.0416;
  localparam int  RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES   = 40;
  localparam int  WATCHDOG      = 3000;
  localparam int  REPORT_LIMIT  = 40;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  // cxp_top with its four slices and the tracker inside, built either from
  // the RTL file lists or from their Yosys read_slang elaboration. Macros
  // and the clock gate come from the models in sim/. Every register and
  // memory starts unknown.

  logic         clk = 1'b0;
  logic         rst_n;
  logic         fab_snp_req_valid;
  logic         fab_snp_req_ready;
  logic [95:0]  fab_snp_req_data;
  logic         fab_fill_valid;
  logic         fab_fill_ready;
  logic [63:0]  fab_fill_data;
  logic         fab_snp_rsp_valid;
  logic         fab_snp_rsp_ready;
  logic [63:0]  fab_snp_rsp_data;
  logic         lnk_tx_valid;
  logic [127:0] lnk_tx_data;
  logic         lnk_tx_credit;
  logic         lnk_rx_valid;
  logic [127:0] lnk_rx_data;
  logic         lnk_rx_credit;
  logic         lnk_proxy_up;
  logic         lnk_link_up;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  // The proxy is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  cxp_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fab_snp_req_valid (fab_snp_req_valid),
    .fab_snp_req_ready (fab_snp_req_ready),
    .fab_snp_req_data  (fab_snp_req_data),
    .fab_fill_valid    (fab_fill_valid),
    .fab_fill_ready    (fab_fill_ready),
    .fab_fill_data     (fab_fill_data),
    .fab_snp_rsp_valid (fab_snp_rsp_valid),
    .fab_snp_rsp_ready (fab_snp_rsp_ready),
    .fab_snp_rsp_data  (fab_snp_rsp_data),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit     (lnk_tx_credit),
    .lnk_rx_valid      (lnk_rx_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit     (lnk_rx_credit),
    .lnk_proxy_up      (lnk_proxy_up),
    .lnk_link_up       (lnk_link_up),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Control outputs of every level
  // ===========================================================================

  // Top ports, then the ports of each partition instance. Data buses are
  // judged only while their valid or data phase says that they carry data.
  localparam int CONTROLS = 8 + 4 * 9 + 13;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS];

  assign controls[0] = fab_snp_req_ready;
  assign controls[1] = fab_fill_ready;
  assign controls[2] = fab_snp_rsp_valid;
  assign controls[3] = lnk_tx_valid;
  assign controls[4] = lnk_rx_credit;
  assign controls[5] = lnk_proxy_up;
  assign controls[6] = ahb_hreadyout;
  assign controls[7] = ahb_hresp;

  `define SLICE_CONTROLS(index, slice) \
    assign controls[8 + 9 * index + 0] = slice.ready; \
    assign controls[8 + 9 * index + 1] = slice.credit[0]; \
    assign controls[8 + 9 * index + 2] = slice.credit[1]; \
    assign controls[8 + 9 * index + 3] = slice.rsp_valid; \
    assign controls[8 + 9 * index + 4] = slice.fwd_req; \
    assign controls[8 + 9 * index + 5] = slice.evt_forward; \
    assign controls[8 + 9 * index + 6] = slice.evt_local; \
    assign controls[8 + 9 * index + 7] = slice.evt_back_inv; \
    assign controls[8 + 9 * index + 8] = slice.fwd_req ? slice.fwd_eb_valid : 1'b0;

  `SLICE_CONTROLS(0, dut.u_slice0)
  `SLICE_CONTROLS(1, dut.u_slice1)
  `SLICE_CONTROLS(2, dut.u_slice2)
  `SLICE_CONTROLS(3, dut.u_slice3)

  assign controls[44] = dut.u_tracker.ready;
  assign controls[45] = dut.u_tracker.fwd_grant[0];
  assign controls[46] = dut.u_tracker.fwd_grant[1];
  assign controls[47] = dut.u_tracker.fwd_grant[2];
  assign controls[48] = dut.u_tracker.fwd_grant[3];
  assign controls[49] = dut.u_tracker.cmp_valid;
  assign controls[50] = dut.u_tracker.ans_valid;
  assign controls[51] = dut.u_tracker.lnk_tx_valid;
  assign controls[52] = dut.u_tracker.lnk_rx_credit;
  assign controls[53] = dut.u_tracker.lnk_proxy_up;
  assign controls[54] = dut.u_tracker.link_active;
  assign controls[55] = dut.u_tracker.evt_link_fatal;
  assign controls[56] = dut.u_tracker.evt_rx_drop;

  initial begin
    control_names[0] = "fab_snp_req_ready";
    control_names[1] = "fab_fill_ready";
    control_names[2] = "fab_snp_rsp_valid";
    control_names[3] = "lnk_tx_valid";
    control_names[4] = "lnk_rx_credit";
    control_names[5] = "lnk_proxy_up";
    control_names[6] = "ahb_hreadyout";
    control_names[7] = "ahb_hresp";
    for (int slice = 0; slice < 4; slice++) begin
      control_names[8 + 9 * slice + 0] = $sformatf("u_slice%0d.ready", slice);
      control_names[8 + 9 * slice + 1] = $sformatf("u_slice%0d.credit[0]", slice);
      control_names[8 + 9 * slice + 2] = $sformatf("u_slice%0d.credit[1]", slice);
      control_names[8 + 9 * slice + 3] = $sformatf("u_slice%0d.rsp_valid", slice);
      control_names[8 + 9 * slice + 4] = $sformatf("u_slice%0d.fwd_req", slice);
      control_names[8 + 9 * slice + 5] = $sformatf("u_slice%0d.evt_forward", slice);
      control_names[8 + 9 * slice + 6] = $sformatf("u_slice%0d.evt_local", slice);
      control_names[8 + 9 * slice + 7] = $sformatf("u_slice%0d.evt_back_inv", slice);
      control_names[8 + 9 * slice + 8] = $sformatf("u_slice%0d.fwd_eb_valid", slice);
    end
    control_names[44] = "u_tracker.ready";
    control_names[45] = "u_tracker.fwd_grant[0]";
    control_names[46] = "u_tracker.fwd_grant[1]";
    control_names[47] = "u_tracker.fwd_grant[2]";
    control_names[48] = "u_tracker.fwd_grant[3]";
    control_names[49] = "u_tracker.cmp_valid";
    control_names[50] = "u_tracker.ans_valid";
    control_names[51] = "u_tracker.lnk_tx_valid";
    control_names[52] = "u_tracker.lnk_rx_credit";
    control_names[53] = "u_tracker.lnk_proxy_up";
    control_names[54] = "u_tracker.link_active";
    control_names[55] = "u_tracker.evt_link_fatal";
    control_names[56] = "u_tracker.evt_rx_drop";
  end

  // ===========================================================================
  // Unknown check
  // ===========================================================================

  int cycle = 0;
  bit checking = 1'b0;
  int unknown_samples = 0;
  int unknown_first [CONTROLS];
  int data_unknown = 0;
  bit ahb_read_phase = 1'b0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_first[index] = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ahb_read_phase <= ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
  end

  // Sampled in the middle of each cycle, after every register has settled
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_samples < REPORT_LIMIT) begin
            $display("XCHECK unknown %s at cycle %0d", control_names[index], cycle);
          end
          unknown_samples++;
          if (unknown_first[index] < 0) unknown_first[index] = cycle;
        end
      end
      if ((fab_snp_rsp_valid === 1'b1 && $isunknown(fab_snp_rsp_data))
          || (lnk_tx_valid === 1'b1 && $isunknown(lnk_tx_data))
          || (ahb_read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata))) begin
        if (data_unknown < REPORT_LIMIT) begin
          $display("XCHECK unknown data while valid at cycle %0d", cycle);
        end
        data_unknown++;
      end
    end
  end

  // ===========================================================================
  // Link layer and chiplet
  // ===========================================================================

  int          rx_credits = 0;
  int          tx_credits_owed = 0;
  int          link_sent = 0;
  logic [15:0] answer_queue [$];

  // The link layer grants 16 transmit credits when the link comes up. Each
  // message to the chiplet is answered once the proxy has returned a receive
  // credit, and its transmit credit comes back with the answer.
  always @(posedge clk) begin
    if (lnk_rx_credit === 1'b1) rx_credits++;
    if (lnk_tx_valid === 1'b1) begin
      link_sent++;
      answer_queue.push_back(lnk_tx_data[15:0]);
    end
  end

  initial begin
    lnk_rx_valid  = 1'b0;
    lnk_rx_data   = '0;
    lnk_tx_credit = 1'b0;
    forever begin
      @(negedge clk);
      lnk_rx_valid  = 1'b0;
      lnk_tx_credit = 1'b0;
      if (tx_credits_owed > 0) begin
        lnk_tx_credit = 1'b1;
        tx_credits_owed--;
      end
      if (answer_queue.size() > 0 && rx_credits > 0) begin
        logic [15:0] message;
        message = answer_queue.pop_front();
        lnk_rx_valid       = 1'b1;
        lnk_rx_data        = '0;
        lnk_rx_data[1:0]   = message[1:0];
        lnk_rx_data[3:2]   = (message[1:0] == 2'd1) ? 2'd2 : 2'd0;
        lnk_rx_data[15:8]  = message[15:8];
        tx_credits_owed++;
        rx_credits--;
      end
    end
  end

  // ===========================================================================
  // Fabric and bus
  // ===========================================================================

  int responses = 0;
  int forwarded = 0;

  always @(posedge clk) begin
    if (fab_snp_rsp_valid === 1'b1 && fab_snp_rsp_ready) begin
      responses++;
      if (fab_snp_rsp_data[36]) forwarded++;
    end
  end

  task automatic snoop(input logic [39:0] address, input logic invalidate, input logic [23:0] txn);
    @(negedge clk);
    fab_snp_req_valid        = 1'b1;
    fab_snp_req_data         = '0;
    fab_snp_req_data[39:0]   = address;
    fab_snp_req_data[40]     = invalidate;
    fab_snp_req_data[71:48]  = txn;
    fab_snp_req_data[83:72]  = 12'h5a5;
    do @(posedge clk); while (fab_snp_req_ready !== 1'b1);
    @(negedge clk);
    fab_snp_req_valid = 1'b0;
  endtask

  task automatic fill(input logic [39:0] address, input logic [1:0] kind);
    @(negedge clk);
    fab_fill_valid        = 1'b1;
    fab_fill_data         = '0;
    fab_fill_data[39:0]   = address;
    fab_fill_data[41:40]  = kind;
    do @(posedge clk); while (fab_fill_ready !== 1'b1);
    @(negedge clk);
    fab_fill_valid = 1'b0;
  endtask

  task automatic bus_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(negedge clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do @(posedge clk); while (ahb_hready !== 1'b1);
    @(negedge clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk); while (ahb_hready !== 1'b1);
  endtask

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int failures;
  int reset_edge = 0;

  task automatic finish_run(input string reason);
    checking = 1'b0;
    failures = 0;
    if (reason != "") begin
      $display("XCHECK FAIL %s at cycle %0d", reason, cycle);
      failures++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_first[index] >= 0) begin
        $display("XCHECK FAIL %s unknown, first at cycle %0d", control_names[index], unknown_first[index]);
        failures++;
      end
    end
    if (data_unknown > 0) begin
      $display("XCHECK FAIL %0d samples of data unknown while valid", data_unknown);
      failures++;
    end

    // A window in which nothing moved proves nothing
    if (responses < 3 || forwarded < 1 || link_sent < 2) begin
      $display("XCHECK FAIL traffic did not flow (%0d responses, %0d forwarded, %0d link messages)",
               responses, forwarded, link_sent);
      failures++;
    end
    $display("XCHECK %0d control outputs checked from cycle %0d to %0d: %0d responses, %0d forwarded, %0d link messages",
             CONTROLS, reset_edge, cycle, responses, forwarded, link_sent);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    fab_snp_req_valid = 1'b0;
    fab_snp_req_data  = '0;
    fab_fill_valid    = 1'b0;
    fab_fill_data     = '0;
    fab_snp_rsp_ready = 1'b1;
    lnk_link_up       = 1'b0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;

    // The shortest reset, from the unknown power-up state
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // The reset reaches every register through two synchronizer and two
    // pipeline stages, at the first rising edge after rst_n rises. Every
    // control output must be known from there on.
    @(posedge clk);
    checking   = 1'b1;
    reset_edge = cycle + 1;
    $display("XCHECK reset of %0d cycles at rst_n, outputs judged from cycle %0d", RESET_CYCLES, reset_edge);

    // Idle through the tag walk, then the link comes up
    repeat (IDLE_CYCLES) @(negedge clk);
    wait (dut.u_tracker.ready === 1'b1 && dut.u_tracker.init_done === 1'b1);
    @(negedge clk);
    lnk_link_up = 1'b1;
    tx_credits_owed = 16;
    wait (fab_snp_req_ready === 1'b1);
    $display("XCHECK idle until cycle %0d, fabric ready", cycle);

    // A little traffic: a miss, a hit forwarded over the link, a full set
    // with a back-invalidate, and register reads, writes and one error
    snoop(40'h00_0000_1000, 1'b0, 24'h000001);
    fill(40'h00_0000_2004, 2'd1);
    snoop(40'h00_0000_2004, 1'b1, 24'h000002);
    for (int way = 0; way < 9; way++) begin
      fill({29'(way + 1), 11'h015}, 2'd1);
    end
    bus_transfer(12'h000, 1'b0, '0);
    bus_transfer(12'h004, 1'b1, 32'h0);
    bus_transfer(12'h008, 1'b0, '0);
    bus_transfer(12'h0f0, 1'b0, '0);
    bus_transfer(12'h010, 1'b0, '0);
    snoop(40'h00_0000_0015 | (40'd3 << 11), 1'b0, 24'h000003);
    repeat (200) @(negedge clk);

    finish_run("");
  end

  initial begin
    #(WATCHDOG * PERIOD_NS);
    finish_run("watchdog");
  end

endmodule
