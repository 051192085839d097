# ---------------------------------------------------------------------------
# round1.tcl  Slice ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

# At 1000 ps the routed 960 MHz slice of release 1.0 missed setup by
# 5.4 ps at 54 endpoints: the forward outputs from the heads of the
# back-invalidate queue and the forward FIFO, and the clock-gate enables of
# the eviction buffer. The swaps are chosen on sign-off's parasitics at SS, and since no
# wire changes, sign-off reads the same parasitics again. They aim 8 ps
# above zero, and make eco-cxp_slice then times the round in both modes at
# both corners and mends hold (scripts/eco_close.sh).
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps 8 $eco_out
