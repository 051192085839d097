// ---------------------------------------------------------------------------
// cxp_tracker_link_state.sv  Proxy-up, link-active and link-fatal state
// ---------------------------------------------------------------------------

module cxp_tracker_link_state (
  input  logic clk,
  input  logic rst,
  input  logic init_done,
  input  logic ready,
  input  logic lnk_link_up,

  output logic lnk_proxy_up,
  output logic link_active,
  output logic link_active_now,
  output logic link_rise,
  output logic evt_link_fatal
);

  logic link_up_last;
  logic link_active_last;
  logic link_seen_down;
  logic [3:0] link_up_history;

  // Queues and credit counts follow the registered link_active. Only the
  // flops that face the link (message and credit inputs, lnk_tx_valid and
  // lnk_rx_credit) use the port directly, which keeps lnk_link_up at a
  // small fanout and stops both outputs one cycle after it falls.
  assign link_active_now = lnk_proxy_up & lnk_link_up;
  assign link_rise       = link_active & ~link_active_last;

  // The proxy comes up only after lnk_link_up has been sampled low at least
  // once from the last edge that samples rst_n low (edge R-1, R being the
  // first edge that samples it high) on. Otherwise a chiplet that missed the
  // reset would keep lines that the cleared shadow tags no longer record.
  // rst reaches this block through the synchronizer and the reset pipeline,
  // so its last high edge is R+3. link_up_history holds the samples of the
  // four edges before, without reset, and at R+3 link_seen_down takes every
  // sample from R-1 to R+3. In test mode the pipeline is two edges shorter and
  // the window starts at R-3.
  always_ff @(posedge clk) begin
    link_up_history <= {link_up_history[2:0], lnk_link_up};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_seen_down <= ~(&{link_up_history, lnk_link_up});
    end else begin
      link_seen_down <= link_seen_down | ~lnk_link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_proxy_up     <= 1'b0;
      link_active      <= 1'b0;
      link_active_last <= 1'b0;
      link_up_last     <= 1'b0;
      evt_link_fatal   <= 1'b0;
    end else begin
      lnk_proxy_up     <= lnk_proxy_up | (init_done & ready & link_seen_down);
      link_active      <= link_active_now;
      link_active_last <= link_active;
      link_up_last     <= lnk_link_up;
      evt_link_fatal   <= lnk_proxy_up & link_up_last & ~lnk_link_up;
    end
  end

endmodule
