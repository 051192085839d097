# ---------------------------------------------------------------------------
# eco_top.mk  Top level ECO rounds of the 1.0 GHz revision
# ---------------------------------------------------------------------------

# The views' rules come from liberty_view in flow_top.mk, which the Makefile
# reads after this file. make eco-top-views therefore runs a second make that
# reads this file once more at the end, and only that second reading defines
# them.
ifndef liberty_view

# The start is the closed 960 MHz top. The partitions' LEFs stay those of the
# 960 MHz views, because their pins and outlines are frozen. Both folders can
# be given on the command line, for example
#   ECO_TOP_START=/path/to/results/base ECO_TOP_START_VIEWS=/path/to/views
ECO_TOP_START       ?= $(PROJECT_ROOT)/build/flow/cxp_top/results/asap7/cxp_top/base
ECO_TOP_START_VIEWS ?= $(PROJECT_ROOT)/build/flow/views
ECO_TOP              = $(ECO_BUILD)/cxp_top_1ghz
ECO_TOP_VIEWS        = $(ECO_BUILD)/views_1ghz
ECO_TOP_CONFIG       = signoff/cxp_top_1ghz.toml
ECO_TOP_SDC          = $(PROJECT_ROOT)/constraints/cxp_top_1ghz_func.sdc
ECO_TOP_ROUNDS       = round1 round2
ECO_TOP_LAST         = $(lastword $(ECO_TOP_ROUNDS))

ECO_TOP_PARTITIONS    = cxp_slice cxp_tracker
ECO_TOP_CORNERS       = slow typical fast
ECO_TOP_PARTITION_GDS = $(foreach level,$(ECO_TOP_PARTITIONS),$(ECO_BUILD)/$(level)/final/6_final.gds)
ECO_TOP_VIEW_FILES    = $(foreach level,$(ECO_TOP_PARTITIONS),$(ECO_TOP_VIEWS)/$(level).lef \
                          $(foreach corner,$(ECO_TOP_CORNERS),$(ECO_TOP_VIEWS)/$(level)_$(corner).lib))

# The top's flow settings read the revised views and merge the revised
# partition layouts. ADDITIONAL_GDS is a plain assignment in the top's
# config.mk, so only the command line overrides it.
ECO_TOP_FLOW_VARS = CXP_VIEWS=$(ECO_TOP_VIEWS) ADDITIONAL_GDS='$(ECO_TOP_PARTITION_GDS)'

.PHONY: eco-cxp_top eco-cxp_top-start eco-top-views eco-targets-cxp_top

eco-cxp_top: eco-top-views
	$(MAKE) --no-print-directory $(ECO_TOP)/final/6_final.odb
	$(MAKE) --no-print-directory eco-targets-cxp_top

eco-cxp_top-start: $(ECO_TOP)/start/6_final.odb

eco-top-views:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile -f $(PROJECT_ROOT)/mk/eco_top.mk eco-top-view-files

# ===========================================================================
# Start
# ===========================================================================

$(ECO_TOP)/start/6_final.odb: $(ECO_TOP_START)/6_final.odb
	mkdir -p $(@D)
	cp $(foreach ext,gds def v,$(ECO_TOP_START)/6_final.$(ext)) $(ECO_TOP_START)/1_synth.v $(@D)/
	cp $< $@

# Every database of the revision is timed flat too, with the partitions'
# final 1.0 GHz databases and sign-off's extraction of them: round 2 sizes
# on the paths of round 1's flat setup misses, and the closing stage swaps
# on those of its own input.
ECO_TOP_FLAT = $(call eco_flat,$(ECO_BUILD)/cxp_slice/final,$(ECO_BUILD)/cxp_tracker/final,extraction/parasitics/FF.spef)

$(ECO_TOP)/%/extraction/parasitics/SS.spef: $(ECO_TOP)/%/6_final.odb $(ECO_TOP_VIEW_FILES)
	$(ECO_TOP_FLAT) $(call eco_time,cxp_top,$(ECO_TOP_CONFIG),$(ECO_TOP)/$*,$(ECO_TOP_SDC),$(ECO_TOP_FLOW_VARS))

# ===========================================================================
# Rounds
# ===========================================================================

# eco_top_swap_round INPUT ROUND: Vt swaps listed by eco/cxp_top/ROUND.tcl
# and made on the input database by apply_swaps.tcl, as eco_swap_round does
# for the partitions, with the top's own folder and flow settings
define eco_top_swap_round
$(ECO_TOP)/$(2)/6_final.odb: $(PROJECT_ROOT)/eco/cxp_top/$(2).tcl $(ECO_COMMON_DIR)/setup_swaps.tcl \
		$(ECO_COMMON_DIR)/apply_swaps.tcl $(ECO_TOP)/$(1)/6_final.odb \
		$(ECO_TOP)/$(1)/extraction/parasitics/SS.spef $(ECO_TOP_VIEW_FILES) $(ECO_TOP_PARTITION_GDS)
	rm -rf $(ECO_TOP)/$(2)
	$$(call eco_flow,cxp_top,$(ECO_TOP)/$(2),run $(ECO_TOP_FLOW_VARS) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/cxp_top/$(2).tcl RUN_LOG_NAME_STEM=$(2) \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_TOP)/$(1)/6_final.odb \
	  ECO_PARASITICS=$(ECO_TOP)/$(1)/extraction/parasitics \
	  ECO_SDC=$(ECO_TOP_SDC) \
	  ECO_OUT_DIR=$(ECO_TOP)/$(2))
	$$(call eco_flow,cxp_top,$(ECO_TOP)/$(2),run $(ECO_TOP_FLOW_VARS) \
	  RUN_SCRIPT=$(ECO_COMMON_DIR)/apply_swaps.tcl RUN_LOG_NAME_STEM=apply_swaps \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_TOP)/$(1)/6_final.odb \
	  ECO_OUT_DIR=$(ECO_TOP)/$(2))
	$$(call eco_flow,cxp_top,$(ECO_TOP)/$(2),do-gds $(ECO_TOP_FLOW_VARS))
endef

$(eval $(call eco_top_swap_round,start,round1))

# eco_top_round INPUT ROUND: a round that edits cells and routes their nets
# again (eco/cxp_top/ROUND.tcl), with the top's own folder and flow
# settings; ECO_TIMING_DIR is the input's timing, flat sessions included
define eco_top_round
$(ECO_TOP)/$(2)/6_final.odb: $(PROJECT_ROOT)/eco/cxp_top/$(2).tcl $(ECO_COMMON_DIR)/setup_swaps.tcl \
		$(ECO_TOP)/$(1)/6_final.odb \
		$(ECO_TOP)/$(1)/extraction/parasitics/SS.spef $(ECO_TOP_VIEW_FILES) $(ECO_TOP_PARTITION_GDS)
	rm -rf $(ECO_TOP)/$(2)
	$$(call eco_flow,cxp_top,$(ECO_TOP)/$(2),run $(ECO_TOP_FLOW_VARS) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/cxp_top/$(2).tcl RUN_LOG_NAME_STEM=$(2) \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_TOP)/$(1)/6_final.odb \
	  ECO_PARASITICS=$(ECO_TOP)/$(1)/extraction/parasitics \
	  ECO_TIMING_DIR=$(ECO_TOP)/$(1)/timing \
	  ECO_SDC=$(ECO_TOP_SDC) \
	  ECO_OUT_DIR=$(ECO_TOP)/$(2))
	$$(call eco_flow,cxp_top,$(ECO_TOP)/$(2),do-gds $(ECO_TOP_FLOW_VARS))
endef

$(eval $(call eco_top_round,round1,round2))

# The swaps speed early paths too, and the revised partitions' views move
# the arrivals at their pins, so hold is judged again and mended here.
$(ECO_TOP)/final/6_final.odb: $(ECO_TOP)/$(ECO_TOP_LAST)/6_final.odb \
		$(ECO_TOP)/$(ECO_TOP_LAST)/extraction/parasitics/SS.spef $(ECO_CLOSE_FILES)
	$(ECO_TOP_FLAT) \
	  $(call eco_close,cxp_top,$(ECO_TOP_CONFIG),$(<D),$(@D),$(ECO_TOP_SDC),$(ECO_TOP_FLOW_VARS))

eco-targets-cxp_top:
	python3 scripts/eco_targets.py $(ECO_TOP)/start/6_final.def $(ECO_TOP)/final/6_final.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX) \
	  --rounds $(foreach round,$(ECO_TOP_ROUNDS),$(ECO_TOP)/$(round)/6_final.def) \
	  $(call eco_pass_defs,$(ECO_TOP)/final)

# make eco-signoff-cxp_top-round1
eco-signoff-cxp_top-%:
	signoff run $(ECO_TOP_CONFIG) -D round=$* -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff_top_$*

else

# ===========================================================================
# Partition views of the revision
# ===========================================================================

# Each view is written from the partition's ECO database and its 1.0 GHz
# functional SDC without set_driving_cell, one corner a session.
define eco_top_view_sdc
$(ECO_TOP_VIEWS)/$(1).sdc: $(PROJECT_ROOT)/constraints/$(1)_1ghz_func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@
	! grep -q set_driving_cell $$@
endef
$(foreach level,$(ECO_TOP_PARTITIONS),$(eval $(call eco_top_view_sdc,$(level))))

# The SPEF named here is never written, so every session extracts the routed
# database with the platform's rules, as the flow did for the 960 MHz views.
$(foreach level,$(ECO_TOP_PARTITIONS),$(foreach corner,$(ECO_TOP_CORNERS),$(eval $(call liberty_view,\
  $(ECO_TOP_VIEWS)/$(level)_$(corner).lib,$(level),$(corner),$(ECO_BUILD)/$(level)/final/6_final.odb,\
  $(ECO_TOP_VIEWS)/$(level).sdc,$(ECO_TOP_VIEWS)/$(level)_extracted.spef,\
  $(call view_libs,$(level),$(corner)),\
  $(if $(filter slow,$(corner)),$(ECO_TOP_VIEWS)/$(level)_eco.lef)))))

# The LEF written from the ECO database must equal the 960 MHz one, which
# the top keeps, except for obstructions on the Vt implant layers: a round
# that swaps cells to SLVT can add an SLVTN and SLVTP obstruction, which no
# router reads.
lef_without_implants = awk '/^ *(LAYER|END)/ { skip = ($$0 ~ /LAYER (SLVT|LVT|RVT|SRAM)[NP] ;/) } !skip' $(1)
define eco_top_view_lef
$(ECO_TOP_VIEWS)/$(1).lef: $(ECO_TOP_VIEWS)/$(1)_slow.lib $(ECO_TOP_START_VIEWS)/$(1).lef
	cmp <($$(call lef_without_implants,$(ECO_TOP_VIEWS)/$(1)_eco.lef)) \
	  <($$(call lef_without_implants,$(ECO_TOP_START_VIEWS)/$(1).lef))
	cp $(ECO_TOP_START_VIEWS)/$(1).lef $$@
endef
$(foreach level,$(ECO_TOP_PARTITIONS),$(eval $(call eco_top_view_lef,$(level))))

.PHONY: eco-top-view-files

eco-top-view-files: $(ECO_TOP_VIEW_FILES)

endif
