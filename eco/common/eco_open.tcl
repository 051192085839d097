# ---------------------------------------------------------------------------
# eco_open.tcl  Routed database with sign-off's constraints and parasitics
# ---------------------------------------------------------------------------

# Setup is judged at the slow corner alone. With both corners loaded, or
# with the SDC read ahead of the SPEF, the port budgets count from a clock
# mean of the wrong corner: such a session read the top's bus inputs 8.4 ps
# worse than sign-off. Hold is judged afterwards by the stage's own timing
# sessions, one mode and corner each (stage_timing.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
define_corners WC
foreach lib $::env(WC_LIB_FILES) {
  read_liberty -corner WC $lib
}

read_db $::env(ECO_IN_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's wire RC serves repair's estimates of new wires only
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's extraction of this database at SS, then the functional
# constraints as sign-off reads them: the built tree, scan enable held low
read_spef -corner WC $::env(ECO_PARASITICS)/SS.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)

# Routing layers of the flow. The incremental global route is opened before
# any edit, because every cell swap marks its nets for the router.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set eco_out $::env(ECO_OUT_DIR)
file mkdir $eco_out
