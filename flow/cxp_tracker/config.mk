# ---------------------------------------------------------------------------
# config.mk  Link tracker settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

export DESIGN_NAME = cxp_tracker
export CXP_MACRO   = fakeregfile_128x64
LEVEL_DIR          = $(PROJECT_ROOT)/flow/cxp_tracker

# Core 20.25 x 167.94 um (375 sites, 622 rows) inside a 1.08 um margin.
# The first placement held 1,136 um2 of cells and taps beside 562 um2 of
# macros. With 6% more for the tree and hold buffers the routed block
# reaches the 52% target.
export DIE_AREA    = 0 0 22.41 170.1
export CORE_AREA   = 1.08 1.08 21.33 169.02

include $(PROJECT_ROOT)/flow/common/cxp_partition.mk
