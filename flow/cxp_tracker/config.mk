# ---------------------------------------------------------------------------
# config.mk  Link tracker settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = cxp_tracker
export DESIGN_NICKNAME  = cxp_tracker

LEVEL_DIR = $(PROJECT_ROOT)/flow/cxp_tracker
COMMON_DIR = $(PROJECT_ROOT)/flow/common

# ===========================================================================
# Synthesis
# ===========================================================================

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/rtl/cxp_tracker.f))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/cxp_tracker_func.sdc
export CXP_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 1

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Slow and fast corners for repair, each with the macro's only view
export CORNERS          = WC BC
export WC_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CXP_COMMON_DIR   = $(COMMON_DIR)
export POST_SYNTH_TCL   = $(COMMON_DIR)/cxp_synth_report.tcl

# ===========================================================================
# Floorplan
# ===========================================================================

# Core 20.25 x 167.94 um (375 sites, 622 rows) inside a 1.08 um margin.
# The first placement held 1,136 um2 of cells and taps beside 562 um2 of
# macros. With 6% more for the tree and hold buffers the routed block
# reaches the 52% target.
export DIE_AREA         = 0 0 22.41 170.1
export CORE_AREA        = 1.08 1.08 21.33 169.02

export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/cxp_scan_swap.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/cxp_tracker_pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/cxp_tracker_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(COMMON_DIR)/cxp_pdn_partition.tcl
export MAX_ROUTING_LAYER   = M6

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/cxp_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/cxp_place_repair.tcl
