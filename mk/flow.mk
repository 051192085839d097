# ---------------------------------------------------------------------------
# flow.mk  Partition flows from RTL through placement
# ---------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_BUILD    = $(PROJECT_ROOT)/build/flow

# The platform's own list, plus DFFHQx4 (no scan twin) and RVT, which is read
# only for the RTL's clock gates. Synthesis also leaves SLVT out, so that it
# is used only where repair finds a path short.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PLACE_DONT_USE    = $(PLATFORM_DONT_USE) *_ASAP7_75t_R
SYNTH_DONT_USE    = $(PLACE_DONT_USE) *_ASAP7_75t_SL

# orfs LEVEL DONT_USE TARGETS
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(2)' \
	$(3)

# ===========================================================================
# Partitions
# ===========================================================================

# ORFS reruns a stage when its inputs change, but not for a hook script or
# a setting. Name the stages to redo then, for example
#   make slice-place PLACE_STEPS="do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place"
PLACE_STEPS ?= place

.PHONY: slice-synth slice-place tracker-synth tracker-place

slice-synth:
	$(call orfs,cxp_slice,$(SYNTH_DONT_USE),synth)

slice-place: slice-synth
	$(call orfs,cxp_slice,$(PLACE_DONT_USE),$(PLACE_STEPS))

tracker-synth:
	$(call orfs,cxp_tracker,$(SYNTH_DONT_USE),synth)

tracker-place: tracker-synth
	$(call orfs,cxp_tracker,$(PLACE_DONT_USE),$(PLACE_STEPS))

# ===========================================================================
# Partitions after placement
# ===========================================================================

# Each stage restarts from the saved database of the one before. To redo a
# stage after a hook changed, name its steps, for example
#   make slice-cts CTS_STEPS=do-cts
CTS_STEPS    ?= cts
GRT_STEPS    ?= grt
ROUTE_STEPS  ?= route
FINAL_STEPS  ?= finish

define partition_stages
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final

$(1)-cts: $(1)-place
	$$(call orfs,cxp_$(1),$$(PLACE_DONT_USE),$$(CTS_STEPS))

$(1)-grt: $(1)-cts
	$$(call orfs,cxp_$(1),$$(PLACE_DONT_USE),$$(GRT_STEPS))

$(1)-route: $(1)-grt
	$$(call orfs,cxp_$(1),$$(PLACE_DONT_USE),$$(ROUTE_STEPS))

$(1)-final: $(1)-route
	$$(call orfs,cxp_$(1),$$(PLACE_DONT_USE),$$(FINAL_STEPS))
endef

$(eval $(call partition_stages,slice))
$(eval $(call partition_stages,tracker))

# ===========================================================================
# CI: the slice from RTL through global placement
# ===========================================================================

SLICE_RESULTS = $(FLOW_BUILD)/cxp_slice/results/asap7/cxp_slice/base

.PHONY: ci-flow

ci-flow: slice-synth
	$(call orfs,cxp_slice,$(PLACE_DONT_USE),$(SLICE_RESULTS)/3_3_place_gp.odb)
	$(call orfs,cxp_slice,$(PLACE_DONT_USE),run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/cxp_flow_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_flow_checks \
	  CXP_CHECK_GRID_ONLY=1 \
	  CXP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb)
