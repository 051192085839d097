# ---------------------------------------------------------------------------
# cxp_top_groute_post.tcl  Hold of the data inputs at global route
# ---------------------------------------------------------------------------

# The data inputs' hold was left out of the stage's repair
# (cxp_top_groute_pre.tcl) and is repaired here with its own margin. The
# exception lives only in this session.
unset_path_exceptions -hold -from $::cxp_data_inputs
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(CXP_GRT_PORT_HOLD_MARGIN_PS) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 52 "Hold at global route after the data inputs: [format %.1f [sta::worst_slack -min]] ps."
