# ---------------------------------------------------------------------------
# round2.tcl  Slice ECO round 2, Vt swaps on rerouted wires
# ---------------------------------------------------------------------------

source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl

eco_report start
set before [eco_snapshot]

# ===========================================================================
# Vt swaps
# ===========================================================================

# The rerouted nets of round 1 came out about 10 ps slower in sign-off
# than their old wires, so the margin is 15 ps. Swaps stay the cheapest
# fix: the three endpoints left lie on the paths of round 1.
repair_timing -setup -sequence vt_swap -setup_margin 15 -skip_last_gasp \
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
