# ---------------------------------------------------------------------------
# hold_fix.tcl  Delay buffers at hold endpoints of a routed level
# ---------------------------------------------------------------------------

# Run as a round (make run) with the same ECO_* variables, plus
# ECO_HOLD_MARGIN in ps and ECO_HOLD_BUFFER, the delay cell for endpoints
# that repair leaves behind.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl

eco_report start
set before [eco_snapshot]

# ===========================================================================
# Hold repair
# ===========================================================================

set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose

# repair_timing can leave a few endpoints (RSZ-0064). Each gets one delay
# cell ahead of its own pin, named here because insert_buffer crashes
# without -buffer_name and -net_name.
set index 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  if {[$path slack] >= 0} continue
  set pin [$path pin]
  if {[$pin is_top_level_port]} continue
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list [get_full_name $pin]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
utl::report "ECO $index delay cells at endpoints left by repair"
eco_report repaired

# ===========================================================================
# Routing and output
# ===========================================================================

eco_finish $before $eco_out 10
eco_report routed

report_checks -path_delay min -group_path_count 30 -format end > $eco_out/hold_end.rpt
report_checks -path_delay max -group_path_count 30 -format end > $eco_out/setup_end.rpt
eco_write $eco_out
