// ---------------------------------------------------------------------------
// cxp_top_ahb.sv  AHB-Lite registers and event counters
// ---------------------------------------------------------------------------

module cxp_top_ahb (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Only htrans[1] and the defined write bits are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        forward_all,
  output logic        link_fatal,

  input  logic        init_done,
  input  logic        link_active,
  input  logic        link_fatal_event,
  input  logic        rx_drop_event,
  input  logic [7:0]  rx_drop_entry,
  input  logic        snoop_accepted,
  input  logic        fill_accepted,
  input  logic [3:0]  local_event,
  input  logic [3:0]  forward_event,
  input  logic [3:0]  back_inv_event
);

  localparam logic [31:0] ID_VALUE = 32'h4358_5001;

  localparam logic [3:0] INDEX_ID             = 4'd0;
  localparam logic [3:0] INDEX_CTRL           = 4'd1;
  localparam logic [3:0] INDEX_STATUS         = 4'd2;
  localparam logic [3:0] INDEX_RX_ERROR_COUNT = 4'd3;
  localparam logic [3:0] INDEX_SNOOP_COUNT    = 4'd4;
  localparam logic [3:0] INDEX_LOCAL_COUNT    = 4'd5;
  localparam logic [3:0] INDEX_FORWARD_COUNT  = 4'd6;
  localparam logic [3:0] INDEX_FILL_COUNT     = 4'd7;
  localparam logic [3:0] INDEX_BACK_INV_COUNT = 4'd8;

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------

  logic       transfer;
  logic       address_legal;
  logic       transfer_error;
  logic       transfer_good;
  logic [3:0] index;

  assign index          = ahb_haddr[5:2];
  assign transfer       = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_legal  = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= INDEX_BACK_INV_COUNT);
  assign transfer_error = reset | ~address_legal | (ahb_hsize != 3'd2);
  assign transfer_good  = transfer & ~transfer_error;

  // Two-cycle ERROR response. These two flops have no reset and are driven
  // by the bus alone, so they answer transfers made while the block is still
  // in reset. Any power-up state clears within two cycles.
  always_ff @(posedge clk) begin
    ahb_hreadyout <= ~(transfer & transfer_error);
    ahb_hresp     <= (transfer & transfer_error) | ~ahb_hreadyout;
  end

  // -------------------------------------------------------------------------
  // Write data phase
  // -------------------------------------------------------------------------

  logic       write_pending;
  logic [3:0] write_index;
  logic       ctrl_write;
  logic       rx_error_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_index   <= 4'd0;
    end else begin
      write_pending <= transfer_good & ahb_hwrite;
      write_index   <= index;
    end
  end

  assign ctrl_write     = write_pending & (write_index == INDEX_CTRL);
  assign rx_error_clear = write_pending & (write_index == INDEX_STATUS) & ahb_hwdata[3];

  // -------------------------------------------------------------------------
  // Event registers
  // -------------------------------------------------------------------------

  logic       snoop_increment;
  logic       fill_increment;
  logic [2:0] local_increment;
  logic [2:0] forward_increment;
  logic [2:0] back_inv_increment;
  logic       rx_drop;
  logic [7:0] rx_drop_index;
  logic       link_fatal_seen;

  // Several slices can pulse together, so each group is summed here
  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_increment    <= 1'b0;
      fill_increment     <= 1'b0;
      local_increment    <= 3'd0;
      forward_increment  <= 3'd0;
      back_inv_increment <= 3'd0;
      rx_drop            <= 1'b0;
      rx_drop_index      <= 8'd0;
      link_fatal_seen    <= 1'b0;
    end else begin
      snoop_increment    <= snoop_accepted;
      fill_increment     <= fill_accepted;
      local_increment    <= 3'(local_event[0]) + 3'(local_event[1]) + 3'(local_event[2]) + 3'(local_event[3]);
      forward_increment  <= 3'(forward_event[0]) + 3'(forward_event[1]) + 3'(forward_event[2]) + 3'(forward_event[3]);
      back_inv_increment <= 3'(back_inv_event[0]) + 3'(back_inv_event[1]) + 3'(back_inv_event[2]) + 3'(back_inv_event[3]);
      rx_drop            <= rx_drop_event;
      rx_drop_index      <= rx_drop_entry;
      link_fatal_seen    <= link_fatal_event;
    end
  end

  // -------------------------------------------------------------------------
  // Control and status
  // -------------------------------------------------------------------------

  logic       forward_all_next;
  logic       link_fatal_next;
  logic       rx_error;
  logic       rx_error_next;
  logic [7:0] rx_error_entry;
  logic [7:0] rx_error_entry_next;

  assign forward_all_next = ctrl_write ? ahb_hwdata[0] : forward_all;
  assign link_fatal_next  = link_fatal | link_fatal_seen;

  // A drop in the cycle of a clear is the first after it and is kept
  always_comb begin
    rx_error_next       = rx_error;
    rx_error_entry_next = rx_error_entry;
    if (rx_error_clear) begin
      rx_error_next       = 1'b0;
      rx_error_entry_next = 8'd0;
    end
    if (rx_drop & ~rx_error_next) begin
      rx_error_next       = 1'b1;
      rx_error_entry_next = rx_drop_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_all    <= 1'b0;
      link_fatal     <= 1'b0;
      rx_error       <= 1'b0;
      rx_error_entry <= 8'd0;
    end else begin
      forward_all    <= forward_all_next;
      link_fatal     <= link_fatal_next;
      rx_error       <= rx_error_next;
      rx_error_entry <= rx_error_entry_next;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic [31:0] rx_error_count;
  logic [31:0] snoop_count;
  logic [31:0] local_count;
  logic [31:0] forward_count;
  logic [31:0] fill_count;
  logic [31:0] back_inv_count;

  cxp_top_counter u_rx_error_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({2'd0, rx_drop}),
    .count     (rx_error_count)
  );

  cxp_top_counter u_snoop_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({2'd0, snoop_increment}),
    .count     (snoop_count)
  );

  cxp_top_counter u_local_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (local_increment),
    .count     (local_count)
  );

  cxp_top_counter u_forward_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (forward_increment),
    .count     (forward_count)
  );

  cxp_top_counter u_fill_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({2'd0, fill_increment}),
    .count     (fill_count)
  );

  cxp_top_counter u_back_inv_count (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (back_inv_increment),
    .count     (back_inv_count)
  );

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;

  // CTRL and STATUS are read as updated by a write in the current data
  // phase, so a read right behind a write returns the new value.
  always_comb begin
    case (index)
      INDEX_ID:             read_value = ID_VALUE;
      INDEX_CTRL:           read_value = {31'd0, forward_all_next};
      INDEX_STATUS:         read_value = {16'd0, rx_error_entry_next, 4'd0, rx_error_next, link_fatal_next, link_active, init_done};
      INDEX_RX_ERROR_COUNT: read_value = rx_error_count;
      INDEX_SNOOP_COUNT:    read_value = snoop_count;
      INDEX_LOCAL_COUNT:    read_value = local_count;
      INDEX_FORWARD_COUNT:  read_value = forward_count;
      INDEX_FILL_COUNT:     read_value = fill_count;
      INDEX_BACK_INV_COUNT: read_value = back_inv_count;
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      ahb_hrdata <= 32'd0;
    else if (transfer_good & ~ahb_hwrite)
      ahb_hrdata <= read_value;
  end

endmodule
