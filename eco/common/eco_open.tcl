# ---------------------------------------------------------------------------
# eco_open.tcl  Routed database with sign-off's constraints and parasitics
# ---------------------------------------------------------------------------

# Libraries of both corners from the flow's environment (make run)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_IN_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's wire RC serves repair's estimates of new wires only
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints of the functional mode, read as sign-off reads them: with the
# built tree and the scan enable held low. Scan shift keeps its 10 ns period
# and is judged by sign-off alone.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)

# Sign-off's extraction of this database: SS for the slow corner, FF for
# the fast one
read_spef -corner WC $::env(ECO_PARASITICS)/SS.spef
read_spef -corner BC $::env(ECO_PARASITICS)/FF.spef

# Routing layers of the flow. The incremental global route is opened before
# any edit, because every cell swap marks its nets for the router.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set eco_out $::env(ECO_OUT_DIR)
file mkdir $eco_out
