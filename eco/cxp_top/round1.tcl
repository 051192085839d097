# ---------------------------------------------------------------------------
# round1.tcl  Top level ECO round 1, Vt swaps in place
# ---------------------------------------------------------------------------

# At 1000 ps the closed 960 MHz top of release 1.0 missed setup by 26.7 ps at 10
# endpoints: the response output buffer behind u_slice1/rsp_valid and the
# update registers and bus clock-gate enables of u_request behind
# credit_one[1]. Both paths are mostly LVT. The partitions are timed by
# their 1.0 GHz views, as in sign-off. The margin of 8 ps is that of the
# partitions' rounds. The views move the arrivals at the partitions' pins
# and the swaps speed early paths, so hold is judged and mended after the
# round (scripts/eco_close.sh).
source $::env(ECO_COMMON_DIR)/eco_open.tcl
source $::env(ECO_COMMON_DIR)/eco_procs.tcl
source $::env(ECO_COMMON_DIR)/setup_swaps.tcl

eco_report start
eco_setup_swaps 8 $eco_out
