# ---------------------------------------------------------------------------
# round1.tcl  Slice ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

# The routed 960 MHz slice at 1000 ps misses setup by 5.4 ps at 54
# endpoints: the forward outputs from the heads of the back-invalidate
# queue and the forward FIFO, and the clock-gate enables of the eviction
# buffer. The swaps are chosen on sign-off's parasitics, and since no wire
# changes, sign-off reads the same parasitics again; the margin of 8 ps
# covers the difference between the flow's sequential Liberty and
# sign-off's copy of it.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps 8 $eco_out
