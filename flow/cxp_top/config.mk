# ---------------------------------------------------------------------------
# config.mk  Top level settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
LEVEL_DIR     = $(PROJECT_ROOT)/flow/cxp_top
export CXP_TOP_DIR = $(LEVEL_DIR)
export CXP_VIEWS  ?= $(PROJECT_ROOT)/build/flow/views

export PLATFORM         = asap7
export DESIGN_NAME      = cxp_top
export DESIGN_NICKNAME  = cxp_top

# ===========================================================================
# Synthesis
# ===========================================================================

# The clock-gate wrapper is shared with the partitions and may be missing
# from the top's file list.
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(sort \
                            $(shell cat $(PROJECT_ROOT)/rtl/cxp_top.f) rtl/cxp_clock_gate.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/cxp_top_func.sdc
export CXP_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 1

# Synthesis leaves SLVT out in whichever ORFS call runs it, as in the
# partitions (cxp_partition.mk): a later stage's call carries the placement
# list, and ORFS synthesizes again inside it when an input is newer than the
# netlist.
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# The partitions are hardened blocks, read as the views written from their
# placed databases. Their Liberty cells make Yosys keep them as black boxes.
export ADDITIONAL_LEFS  = $(CXP_VIEWS)/cxp_slice.lef $(CXP_VIEWS)/cxp_tracker.lef
export ADDITIONAL_LIBS  = $(CXP_VIEWS)/cxp_slice_slow.lib $(CXP_VIEWS)/cxp_tracker_slow.lib

export CXP_COMMON_DIR   = $(PROJECT_ROOT)/flow/common
export POST_SYNTH_TCL   = $(CXP_COMMON_DIR)/cxp_synth_report.tcl

export CORNERS          = WC BC
export WC_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(CXP_VIEWS)/cxp_slice_fast.lib \
                          $(CXP_VIEWS)/cxp_tracker_fast.lib

# ===========================================================================
# Floorplan
# ===========================================================================

# 16 um west strip, two slice columns as wide as the slice (93.906 um, which
# cxp_top_floorplan.tcl takes from the master) with a 6 um channel between
# them, the 10.8 um tracker channel, the 23.328 um tracker and a 7.322 um strip
# east of it for the link port buffers. The 40 um keep-out square stands in
# the north-east corner, above the tracker. The height holds two 172.8 um
# slice rows, the 11.88 um spine and 1.08 um margins.
export DIE_AREA         = 0 0 251.262 359.64
# The core keeps two rows clear of the south and north edges, where the
# first row's VSS rail was cut off by the die edge.
export CORE_AREA        = 0 0.54 251.262 359.1

export POST_FLOORPLAN_TCL   = $(CXP_COMMON_DIR)/cxp_scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/cxp_top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/cxp_top_pins.tcl
export PDN_TCL              = $(LEVEL_DIR)/cxp_top_pdn.tcl
# pdngen ends its 24 nm M5 channel straps north of slice column 2 at the
# far edge of the M6 strap that they meet, so that the V5 cut there has no
# M5 beyond it (V5.M5.EN.1). This step carries each supply strap on past a
# cut that is short of its enclosure, and stops the flow on a cut that no
# strap holds.
export POST_PDN_TCL         = $(CXP_COMMON_DIR)/cxp_pdn_via_ends.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.08
# The same halos for the placement steps, which do not see the floorplan's
export CXP_PARTITION_HALO   = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Horizontal ports stay off M6, where the top's straps run along the edges
export IO_PLACER_H      = M4
# Vertical ports on M3, since the top's M5 and M7 straps reach the edges
export IO_PLACER_V      = M3

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY          = 0.45
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/cxp_top_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(LEVEL_DIR)/cxp_top_port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(CXP_COMMON_DIR)/cxp_place_repair.tcl

# Timing-driven global placement stopped with RSZ-2008 (wire step options
# empty) while rebuffering the scan_en port buffer, so the top is placed by
# wire length and repaired after detailed placement.
export GPL_TIMING_DRIVEN = 0

# ===========================================================================
# Clock tree
# ===========================================================================

# The trunk and its taps are built by script, the tree builder then works on
# the tap nets only, and the trunk is balanced to the partitions' insertion
# delay before timing repair. The latency is read from the views' clock pin
# unless given here, which placed views need because their clocks are ideal.
export CXP_PARTITION_LATENCY_PS ?=
export CXP_SHIFT_SDC_FILE     = $(PROJECT_ROOT)/constraints/cxp_top_shift.sdc
# Lead of the port registers' taps on the others at SS
export CXP_PORT_ADVANCE_PS   ?= 50
export CXP_PORT_FOLLOW_DEPTH ?= 2
export CXP_PORT_TAP_MIN_REGISTERS ?= 20
# Flat hold at FF after repair, with the routed partitions
export CXP_PROJECT_DIR        = $(PROJECT_ROOT)
export CXP_PARTITION_DIR      = $(PROJECT_ROOT)/build/flow
export CXP_FLAT_HOLD_MARGIN_PS = 10
export PRE_CTS_TCL            = $(LEVEL_DIR)/cxp_top_clock_trunk.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cxp_top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold margins at FF from the correlation of the flow's timer with
# sign-off's on the routed top of release 1.0.2: the worst optimistic
# difference near the margin and 2.8 ps of reserve (doc/plan.rst 13.1).
export HOLD_SLACK_MARGIN           = 15
export CXP_PORT_HOLD_MARGIN_PS     = 7
export CXP_GRT_HOLD_MARGIN_PS      = 15
export CXP_GRT_PORT_HOLD_MARGIN_PS = 11
export CXP_GRT_SETUP_MARGIN_PS     = 27
# The routed top lost 32 ps of setup against the placed estimate inside
# u_request, with no repair after global route.
export SETUP_SLACK_MARGIN     = 20
# As in the partitions: without a margin, repair at global route left 7
# pins at up to 344 ps against 320 ps once the nets were routed again.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ===========================================================================
# Routing
# ===========================================================================

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/cxp_top_groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/cxp_top_groute_post.tcl

# The flow's repair at global route runs: with the layer adjustment of
# cxp_top_groute_pre.tcl the route has no overflow, and the incremental
# routes took 200 s in all. Without it the routed top kept slews of up to
# 485 ps from wires that the placement estimate had taken as short. Gate
# cloning is left out, because its clones loaded long nets again (644 ps).
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_GATE_CLONING    = 1


# ===========================================================================
# Finishing
# ===========================================================================

# The partitions' routed layouts are merged into the top's GDS. The kit's
# memories have no layout, and the register file stopped the merge without
# its name here.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(foreach level,cxp_slice cxp_tracker, \
                          $(PROJECT_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/6_final.gds)
