# ---------------------------------------------------------------------------
# round1.tcl  Top level ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

# The closed 960 MHz top at 1000 ps misses setup by 26.7 ps at 10
# endpoints: the response output buffer behind u_slice1/rsp_valid and the
# update registers and bus clock-gate enables of u_request behind
# credit_one[1]. Both paths are mostly LVT. The partitions are timed by
# their 1.0 GHz views, as in sign-off, which read the same slack at the
# start. The margin of 8 ps is that of the partitions' rounds.
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps 8 $eco_out
