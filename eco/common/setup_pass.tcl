# ---------------------------------------------------------------------------
# setup_pass.tcl  Vt swaps for the setup misses of a closing pass
# ---------------------------------------------------------------------------

source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps $::env(ECO_SETUP_MARGIN) $eco_out
