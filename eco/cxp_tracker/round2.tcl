# ---------------------------------------------------------------------------
# round2.tcl  Tracker ECO round 2, sizing on the reset tree
# ---------------------------------------------------------------------------

# Round 1 left one clock-gate enable 2.9 ps short, on the reset input's
# buffer tree, whose cells were all SLVT already. Stronger cells there take
# a new footprint, so their neighbours are legalized and the nets of every
# moved cell are routed again.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl

eco_report start
set before [eco_snapshot]

# Sizing
repair_timing -setup -sequence sizeup -setup_margin 8 -skip_last_gasp \
  -max_passes 200 -verbose
eco_report sized

set changes [eco_changes $before]
utl::report "ECO resized [llength [dict get $changes resized]], added [llength [dict get $changes added]],\
 moved [llength [dict get $changes moved]], removed [llength [dict get $changes removed]]"
if {[llength [dict get $changes added]] > 0 || [llength [dict get $changes removed]] > 0} {
  utl::error ECO 30 "Sizing added or removed cells"
}

# Legalization, routing and output
eco_finish $before $eco_out 5
eco_report routed

set changes [eco_changes $before]
utl::report "ECO after legalization: resized [llength [dict get $changes resized]],\
 moved [llength [dict get $changes moved]]"
report_checks -path_delay max -group_path_count 30 -format end > $eco_out/setup_end.rpt
report_checks -path_delay min -group_path_count 30 -format end > $eco_out/hold_end.rpt
eco_write $eco_out
