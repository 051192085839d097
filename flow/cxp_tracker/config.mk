# ---------------------------------------------------------------------------
# config.mk  Link tracker settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

export DESIGN_NAME = cxp_tracker
export CXP_MACRO   = fakeregfile_128x64
LEVEL_DIR          = $(PROJECT_ROOT)/flow/cxp_tracker

# Core 21.168 x 167.94 um (392 sites, 622 rows) inside a 1.08 um margin.
# The first routed run on a 20.25 um core held 1,843 um2 of cells, taps and
# macros (54.2%) once the tree, hold buffers and repair were in. The same
# area on this core is 51.8%, at the 52% target.
export DIE_AREA    = 0 0 23.328 170.1
export CORE_AREA   = 1.08 1.08 22.248 169.02

include $(PROJECT_ROOT)/flow/common/cxp_partition.mk

# Setup repair leaves 10 ps. In the whole run of 7bbc6ad the global-route
# repair left rst to the transmit queue's clock gate enable at +3.4 ps, and
# sign-off's extraction of the routed block read that path at -0.6 ps at SS.
export SETUP_SLACK_MARGIN = 10
