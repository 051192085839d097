# ---------------------------------------------------------------------------
# cxp_place_repair.tcl  Setup repair and reports after detailed placement
# ---------------------------------------------------------------------------

source $::env(CXP_COMMON_DIR)/cxp_cells.tcl

# The stage does not set the list itself, and repair must not reach for RVT
# or the platform's barred cells.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
# No optimize_mirroring after repair: on the same input its result changed
# with the environment variables of the process, flipping cells that
# repair had just added.
repair_timing_helper -setup
detailed_placement
global_connect
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Reports
set report_path $::env(REPORTS_DIR)/3_place_setup.rpt
report_worst_slack -max > $report_path
report_tns >> $report_path
report_checks -path_delay max -group_path_count 20 -format end >> $report_path
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_path
report_worst_slack -max
report_tns
cxp_report_cells $::env(REPORTS_DIR)/3_place_cells.rpt
