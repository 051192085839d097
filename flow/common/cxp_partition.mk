# ---------------------------------------------------------------------------
# cxp_partition.mk  Flow settings shared by the partitions
# ---------------------------------------------------------------------------

COMMON_DIR = $(PROJECT_ROOT)/flow/common

export PLATFORM         = asap7
export DESIGN_NICKNAME  = $(DESIGN_NAME)

# ===========================================================================
# Synthesis
# ===========================================================================

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/rtl/$(DESIGN_NAME).f))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export CXP_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 1

# Synthesis leaves SLVT out in whichever ORFS call runs it. A later stage's
# call carries the placement list, and ORFS synthesizes again inside it
# when an input is newer than the netlist. One slice netlist was made that
# way with 2,225 SLVT cells, and no clean rebuild could repeat it.
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(CXP_MACRO).lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/$(CXP_MACRO).lib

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

export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/cxp_scan_swap.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/$(DESIGN_NAME)_pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/$(DESIGN_NAME)_macros.tcl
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

# ===========================================================================
# Clock tree
# ===========================================================================

# Both partitions are padded at the root to one insertion delay at SS, so
# that the top sees one latency at every partition clock pin. The macro clock
# pins are tapped from the tree 60 ps ahead of the flops.
export CXP_CLOCK_INSERTION_PS = 355
export CXP_MACRO_CLOCK_LEAD_PS = 60
export PRE_CTS_TCL            = $(COMMON_DIR)/cxp_cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cxp_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clock gates are macro sinks to the tree builder. Its default clusters of
# them span 67 um, which left the gated branches up to 90 ps apart.
CTS_BUFFERS                   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} \
                                -macro_clustering_max_diameter 20 -macro_clustering_size 4

# Hold inside a block reads a few ps worse in flat timing
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Routed slews on the long scan enable tree came out up to 40% over the
# global-route estimate, so repair leaves a fifth of each limit spare.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ===========================================================================
# Routing and finishing
# ===========================================================================

# Filler and decap cells go in after detailed routing. The platform has no
# metal density rules, so there is no metal fill.
export USE_FILL           = 0
export GDS_ALLOW_EMPTY    = fake.*
export SKIP_REPORT_METRICS = 1
