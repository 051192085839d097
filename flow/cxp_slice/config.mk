# ---------------------------------------------------------------------------
# config.mk  Tag slice settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

export DESIGN_NAME = cxp_slice
export CXP_MACRO   = fakeram_256x128
LEVEL_DIR          = $(PROJECT_ROOT)/flow/cxp_slice

# Core 91.746 x 170.64 um (1699 sites, 632 rows) inside a 1.08 um margin.
# With EB_ENTRIES at 48 the first placement held 2,700 um2 of cells and taps
# beside 5,618 um2 of macros. With 5% more for the tree and hold buffers the
# routed block reaches the 54% target.
export DIE_AREA    = 0 0 93.906 172.8
export CORE_AREA   = 1.08 1.08 92.826 171.72

include $(PROJECT_ROOT)/flow/common/cxp_partition.mk

# Rebuilt from a clean checkout at 4 threads, the slice with the shared
# settings missed setup by 4.3 ps at one clock-gate enable and the slew
# limit by up to 49 ps at 50 scan-enable pins (sign-off at SS): the routed
# scan-enable branches came out longer than their global-route estimate.
export SLEW_MARGIN            = 30
# With the back-invalidate queue the slice, rebuilt at a margin of 10 ps,
# missed sign-off's output setup at SS by 4.0 ps at 6 of the 135 output
# endpoints (queue head pointer through the entry mux and the 2:1 forward
# select to fwd_addr): routed and extracted, those paths came out about 14 ps
# longer than repair's global-route estimate, so repair keeps 25 ps spare.
export SETUP_SLACK_MARGIN     = 25
