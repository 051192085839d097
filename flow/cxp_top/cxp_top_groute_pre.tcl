# ---------------------------------------------------------------------------
# cxp_top_groute_pre.tcl  Layer capacity and clock rules for global route
# ---------------------------------------------------------------------------

# Cells off the partitions before each legalization
source $::env(CXP_TOP_DIR)/cxp_top_legalize.tcl

# Clock wires at global route
# Every global-route estimate of this stage and of cxp_top_groute_post.tcl,
# the repair's included, takes the fitted model on the tree's inner nets
# (cxp_top_clock_model.tcl). The repair re-estimates only the nets that it
# changes, from their global routes.
source $::env(CXP_TOP_DIR)/cxp_top_clock_model.tcl
if {[info commands cxp_estimate_parasitics] eq ""} {
  rename estimate_parasitics cxp_estimate_parasitics
  proc estimate_parasitics {args} {
    if {[lsearch -exact $args -global_routing] >= 0 && [llength $args] == 1} {
      cxp_top_clock_model_routes cxp_estimate_parasitics $::env(OBJECTS_DIR)
    } else {
      cxp_estimate_parasitics {*}$args
    }
  }
}

# Layer adjustment
# The kit's 25% left 130 overflow in the spine east of the forward pins, and
# the flow's incremental route after global route then stopped on it
# (GRT-0116). At 15% global route keeps less of each layer back for the
# detailed router. The floorplan's setting is not carried to this stage, so
# it is given here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Clock spacing rule
# With overflow left, global route dropped the tree's spacing rule one clock
# net at a time (GRT-0273) and ran its 30 extra iterations again after each,
# 169 of them in 17 minutes. The rule is dropped on every net beforehand.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 50 "Non-default rule removed from $count nets."

# Repair margins at global route
# The stage's estimate of hold at FF was up to 11.7 ps better than sign-off's
# on register paths near the margin, 7.5 ps on the data inputs, and setup at
# SS up to 23.6 ps (an AHB input path), in the correlation on release
# 1.0.2's top with the plain global-route estimate. Each margin carries
# 2.8 ps of reserve. With the clock model above, the stage is compared with
# sign-off again in runs/recovery-1.1.rst; the margins are unchanged and the
# closing stage mends what they leave.
# The stage's own repair works with the register margin while the data
# inputs' hold is left out, and cxp_top_groute_post.tcl repairs them alone.
set ::env(HOLD_SLACK_MARGIN)  $::env(CXP_GRT_HOLD_MARGIN_PS)
set ::env(SETUP_SLACK_MARGIN) $::env(CXP_GRT_SETUP_MARGIN_PS)
set ::cxp_data_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(fab|lnk|ahb)_} [get_full_name $port]]} { lappend ::cxp_data_inputs $port }
}
set_false_path -hold -from $::cxp_data_inputs
utl::info FLW 51 "Repair margins at global route: setup $::env(SETUP_SLACK_MARGIN) ps,\
 hold $::env(HOLD_SLACK_MARGIN) ps, data inputs $::env(CXP_GRT_PORT_HOLD_MARGIN_PS) ps."
