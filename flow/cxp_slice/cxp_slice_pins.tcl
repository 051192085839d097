# ---------------------------------------------------------------------------
# cxp_slice_pins.tcl  Signal pins on the spine edge, grouped by bus
# ---------------------------------------------------------------------------

# The master's south edge faces the spine: u_slice0 and u_slice1 stand north
# of it in R0, u_slice2 and u_slice3 south of it in MX, which keeps the west
# to east order of the pins. Broadcast buses from the west strip come first,
# then control and the clock, then the response stream, and last the forward
# bus and completions that run east to the tracker.

source $::env(CXP_COMMON_DIR)/cxp_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set halo 2.0

# Channel between the south macros
set start [expr {[$core xMin] / double($dbu) + $macro_width + $halo}]
set end [expr {[$core xMax] / double($dbu) - $macro_width - $halo}]

set groups [list \
  [concat snp_valid snp_inv [cxp_bus snp_addr] [cxp_bus snp_txn] [cxp_bus snp_src]] \
  [concat upd_valid upd_older [cxp_bus upd_kind] [cxp_bus upd_addr]] \
  [concat [cxp_bus credit] ready fwd_all rst scan_en [cxp_bus scan_in] [cxp_bus scan_out]] \
  [list clk] \
  [concat rsp_valid rsp_ready [cxp_bus rsp_txn] [cxp_bus rsp_src]] \
  [list evt_forward evt_local evt_back_inv] \
  [concat fwd_req fwd_grant fwd_kind fwd_inv fwd_eb_valid [cxp_bus fwd_eb_index] \
     [cxp_bus fwd_addr] [cxp_bus fwd_txn] [cxp_bus fwd_src]] \
  [concat cmp_valid [cxp_bus cmp_eb_index]] \
]
cxp_place_pin_groups bottom M5 $start $end $groups

cxp_check_pins_placed
