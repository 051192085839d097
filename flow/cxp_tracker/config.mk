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

# Setup repair keeps 10 ps of margin, since sign-off's extraction of the
# routed tracker can read a path a few ps below the slack that the
# global-route repair leaves on it.
export SETUP_SLACK_MARGIN = 10
