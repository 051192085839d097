# ---------------------------------------------------------------------------
# cxp_tracker_pins.tcl  Spine pins west, link pins east
# ---------------------------------------------------------------------------

# The west edge meets the east end of the spine near the tracker's south end
# (the tracker stands below the keep-out, from 150 um up on the die), so the
# spine buses take a band there. The link buses run straight out of the east
# edge to the lnk_* ports, since no top layer can carry them east over the
# tracker.

source $::env(CXP_COMMON_DIR)/cxp_pins.tcl

set west_groups [list \
  [concat rst scan_en [cxp_bus scan_in] [cxp_bus scan_out] init_done ready link_active] \
  [concat evt_link_fatal evt_rx_drop [cxp_bus rx_drop_entry]] \
  [list clk] \
  [concat cmp_valid [cxp_bus cmp_slice] [cxp_bus cmp_eb_index]] \
  [concat ans_valid ans_ready [cxp_bus ans_state] [cxp_bus ans_txn] [cxp_bus ans_src]] \
  [concat [cxp_bus fwd_req] [cxp_bus fwd_grant] fwd_kind fwd_inv fwd_eb_valid \
     [cxp_bus fwd_eb_index] [cxp_bus fwd_addr] [cxp_bus fwd_txn] [cxp_bus fwd_src]] \
]
cxp_place_pin_groups left M4 6.0 50.0 $west_groups

set east_groups [list \
  [list lnk_link_up lnk_proxy_up] \
  [concat lnk_rx_credit lnk_rx_valid [cxp_bus lnk_rx_data]] \
  [concat lnk_tx_credit lnk_tx_valid [cxp_bus lnk_tx_data]] \
]
cxp_place_pin_groups right M4 6.0 164.0 $east_groups

cxp_check_pins_placed
