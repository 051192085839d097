# ---------------------------------------------------------------------------
# round1.tcl  Slice ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl

eco_report start
set before [eco_snapshot]

# ===========================================================================
# Vt swaps
# ===========================================================================

# Only LVT to SLVT on the failing paths: the masters share their layout, so
# nothing moves. The margin covers the difference between the flow's
# sequential Liberty and sign-off's copy of it.
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp \
  -max_passes 200 -verbose

set changes [eco_changes $before]
set edited [eco_pins_changed $before]
eco_report swapped
utl::report "ECO resized [llength [dict get $changes resized]], added [llength [dict get $changes added]],\
 moved [llength [dict get $changes moved]], removed [llength [dict get $changes removed]],\
 pins changed on [llength $edited]"
if {[llength $edited] > 0} {
  utl::error ECO 1 "A Vt swap changed the pins of [llength $edited] instances: [lrange $edited 0 9]"
}

# ===========================================================================
# Routing and output
# ===========================================================================

eco_finish $before $eco_out 5
eco_report routed

report_checks -path_delay max -group_path_count 30 -format end > $eco_out/setup_end.rpt
report_checks -path_delay min -group_path_count 30 -format end > $eco_out/hold_end.rpt
eco_write $eco_out
