# ---------------------------------------------------------------------------
# config.mk  Top level settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
LEVEL_DIR     = $(PROJECT_ROOT)/flow/cxp_top
CXP_VIEWS    ?= $(PROJECT_ROOT)/build/flow/views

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

# 16 um west strip, two 89.208 um slice columns with a 6 um channel and the
# 10.8 um tracker channel, then the 40 um keep-out column, which holds the
# 23.328 um tracker and the link port buffers. The height holds two 172.8 um
# slice rows, the 11.88 um spine and 1.08 um margins.
export DIE_AREA         = 0 0 251.262 359.64
export CORE_AREA        = 0 0 251.262 359.64

export POST_FLOORPLAN_TCL   = $(CXP_COMMON_DIR)/cxp_scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/cxp_top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/cxp_top_pins.tcl
export PDN_TCL              = $(LEVEL_DIR)/cxp_top_pdn.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5 M7

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY          = 0.45
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/cxp_top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(CXP_COMMON_DIR)/cxp_place_repair.tcl

# Timing-driven global placement stopped with RSZ-2008 (wire step options
# empty) while rebuffering the scan_en port buffer, so the top is placed by
# wire length and repaired after detailed placement.
export GPL_TIMING_DRIVEN = 0
