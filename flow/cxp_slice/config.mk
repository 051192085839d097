# ---------------------------------------------------------------------------
# config.mk  Tag slice settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = cxp_slice
export DESIGN_NICKNAME  = cxp_slice

LEVEL_DIR = $(PROJECT_ROOT)/flow/cxp_slice
COMMON_DIR = $(PROJECT_ROOT)/flow/common

# ===========================================================================
# Synthesis
# ===========================================================================

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/rtl/cxp_slice.f))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/cxp_slice_func.sdc
export CXP_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 1

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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

# Core 91.746 x 170.64 um (1699 sites, 632 rows) inside a 1.08 um margin.
# With EB_ENTRIES at 48 the first placement held 2,700 um2 of cells and taps
# beside 5,618 um2 of macros. With 5% more for the tree and hold buffers the
# routed block reaches the 54% target.
export DIE_AREA         = 0 0 93.906 172.8
export CORE_AREA        = 1.08 1.08 92.826 171.72

export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/cxp_scan_swap.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/cxp_slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/cxp_slice_macros.tcl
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
