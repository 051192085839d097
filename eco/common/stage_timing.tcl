# ---------------------------------------------------------------------------
# stage_timing.tcl  One mode and corner on sign-off's parasitics
# ---------------------------------------------------------------------------

# A session with several corners loaded, or with the SDC read before the
# SPEF, times the port budgets against a clock mean of the wrong corner.
# Each mode and corner therefore gets a session of its own, which loads only
# that corner's Liberty, reads the SPEF and then the SDC, as sign-off does.
# Writes ECO_TIMING_OUT: the worst slacks, the failing endpoints, and the
# endpoints under the hold margin with their setup slack for the hold step.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set spef   [dict get {WC SS.spef BC FF.spef} $corner]

define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_IN_ODB)
read_spef -corner $corner $::env(ECO_PARASITICS)/$spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(ECO_SDC)

# Results
set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set out [open $::env(ECO_TIMING_OUT) w]
puts $out [list mode $mode corner $corner]
puts $out [list worst_setup [format %.2f [sta::worst_slack -max]]]
puts $out [list worst_hold [format %.2f [sta::worst_slack -min]]]

set setup_misses [sta::endpoint_violation_count max]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 100] {
  set pin [get_property $path endpoint]
  puts $out [list setup [get_full_name $pin] [format %.2f [get_property $path slack]]]
}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin [get_property $path endpoint]
  puts $out [list hold [get_full_name $pin] [format %.2f [get_property $path slack]] \
               [get_property $pin is_port]]
}
puts $out [list end]
close $out

utl::report [format "ECO timing %s %s: setup %.1f ps, hold %.1f ps, %d setup misses" \
  $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] $setup_misses]
