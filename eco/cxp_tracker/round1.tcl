# ---------------------------------------------------------------------------
# round1.tcl  Tracker ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

# The routed 960 MHz tracker signed off with 20.5 ps of setup at 1041.6 ps;
# at 1000 ps its longest paths lose the 41.6 ps of period. Vt swaps are the
# cheapest fix: chosen on sign-off's parasitics and made with every wire
# kept, so sign-off reads the same parasitics again. The swaps aim 8 ps
# above zero at SS. Hold in both modes at both corners is judged after the
# last round (scripts/eco_close.sh).
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps 8 $eco_out
