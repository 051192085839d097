# ---------------------------------------------------------------------------
# cxp_top_shift_hold.tcl  Shift mode hold repair of the clock step
# ---------------------------------------------------------------------------

# The clock step repairs from the functional SDC, in which rst_n has no hold
# check, while shift takes it past the synchronizer as a tester input. This
# session reads the clock step's database with the shift SDC alone, since a
# port delay with a reference pin can be neither replaced by another mode's
# nor unset, repairs hold with the margins of the clock step, and writes the
# database back.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CXP_TOP_DIR)/cxp_top_clock_model.tcl
source $::env(CXP_TOP_DIR)/cxp_top_legalize.tcl

# The SDC is read again once the clock nets have parasitics, so that its
# reference register stands at the mean with the clock wires counted.
set ::clock_tree_built 1
source $::env(CXP_SHIFT_SDC_FILE)
cxp_top_clock_model
source $::env(CXP_SHIFT_SDC_FILE)
cxp_top_clock_model

# Data inputs with their own margin, as in cxp_top_cts_post.tcl
set data_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(fab|lnk|ahb)_} [get_full_name $port]]} { lappend data_inputs $port }
}
set_false_path -hold -from $data_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
unset_path_exceptions -hold -from $data_inputs
cxp_top_clock_model
repair_timing -hold -hold_margin $::env(CXP_PORT_HOLD_MARGIN_PS) -repair_tns 100 -verbose
detailed_placement
global_connect
utl::info FLW 86 "Shift hold: worst hold [format %.1f [sta::worst_slack -min]] ps,\
 placement violations [check_placement -verbose]."

write_db $::env(RESULTS_DIR)/4_cts.odb
