# ---------------------------------------------------------------------------
# flow_top.mk  Partition views, top synthesis and placement
# ---------------------------------------------------------------------------

TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG    := $(TOP_ROOT)/flow/cxp_top/config.mk
TOP_WORK      := $(TOP_ROOT)/build/flow/cxp_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/cxp_top/base
TOP_VIEWS     := $(TOP_ROOT)/build/flow/views
TOP_THREADS   ?= 4
TOP_ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_ROOT=$(TOP_ROOT) WORK_HOME=$(TOP_WORK) \
                 NUM_CORES=$(TOP_THREADS)

.PHONY: views top-synth top-floorplan top-place top-groute top-image check-floorplan \
        test-check-floorplan clean-top

# ===========================================================================
# Partition views
# ===========================================================================

# Stage of the partition database that the views are written from
# (3_place once the partitions are placed, 2_floorplan for a first try).
VIEW_STAGE       ?= 3_place
VIEW_CORNERS     := slow typical fast
VIEW_LIB_slow    := WC
VIEW_LIB_typical := TC
VIEW_LIB_fast    := BC
VIEW_DESIGNS     := cxp_slice cxp_tracker

view_results   = $(TOP_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
view_config    = $(TOP_ROOT)/flow/$(1)/config.mk
view_libs      = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(call view_config,$(1)) PROJECT_ROOT=$(TOP_ROOT) \
                   print-$(VIEW_LIB_$(2))_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

views: $(foreach d,$(VIEW_DESIGNS),$(TOP_VIEWS)/$(d).lef \
       $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/$(d)_$(c).lib))

# The view SDC is the partition's own, without set_driving_cell.
define view_sdc_rule
$(TOP_VIEWS)/$(1).sdc: $(call view_results,$(1))/$(VIEW_STAGE).sdc
	@mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $$< > $$@
	! grep -q set_driving_cell $$@
endef
$(foreach d,$(VIEW_DESIGNS),$(eval $(call view_sdc_rule,$(d))))

define view_rule
$(TOP_VIEWS)/$(1)_$(2).lib: $(call view_results,$(1))/$(VIEW_STAGE).odb $(TOP_VIEWS)/$(1).sdc \
                            $(TOP_ROOT)/flow/cxp_top/cxp_top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(TOP_VIEWS) \
	VIEW_ODB=$(call view_results,$(1))/$(VIEW_STAGE).odb VIEW_SDC=$(TOP_VIEWS)/$(1).sdc \
	VIEW_LIBS="$$(call view_libs,$(1),$(2))" VIEW_LEF=$(if $(filter slow,$(2)),1,0) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_ROOT)/flow/cxp_top/cxp_top_views.tcl 2>&1 | tee $(TOP_VIEWS)/$(1)_$(2).log
	@test -s $$@
endef
$(foreach d,$(VIEW_DESIGNS),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_rule,$(d),$(c)))))

$(TOP_VIEWS)/%.lef: $(TOP_VIEWS)/%_slow.lib
	@test -s $@

# ===========================================================================
# Top level through placement
# ===========================================================================

# The cell lists are the partitions' own (flow.mk), given on the command line
# because the platform overwrites DONT_USE_CELLS.
top-synth: views
	$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' floorplan

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' place

# Global route only, to read the spine's usage per layer and its overflow.
top-groute: top-place
	cd $(TOP_WORK) && TOP_RESULTS=$(TOP_RESULTS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_ROOT)/flow/cxp_top/cxp_top_groute.tcl 2>&1 | tee $(TOP_WORK)/groute.log

# Picture of the placed top for the documents
top-image: $(TOP_RESULTS)/3_place.odb
	IMAGE_ODB=$< IMAGE_BOXES=$(TOP_WORK)/cxp_top_placed.boxes \
	openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/cxp_top/cxp_top_image.tcl
	IMAGE_BOXES=$(TOP_WORK)/cxp_top_placed.boxes IMAGE_PNG=$(TOP_ROOT)/doc/images/cxp_top_placed.png \
	klayout -zz -r $(TOP_ROOT)/flow/cxp_top/cxp_top_image.py
	test $$(stat -c %s $(TOP_ROOT)/doc/images/cxp_top_placed.png) -lt 300000

clean-top:
	rm -rf $(TOP_WORK)

# ===========================================================================
# Floorplan check
# ===========================================================================

FLOORPLAN_TOP_DB     ?= $(TOP_RESULTS)/3_place.odb
FLOORPLAN_SLICE_DB   ?= $(call view_results,cxp_slice)/3_place.odb
FLOORPLAN_TRACKER_DB ?= $(call view_results,cxp_tracker)/3_place.odb

# The routing layer limits are read from each level's flow settings.
flow_setting   = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(call view_config,$(1)) PROJECT_ROOT=$(TOP_ROOT) \
                   print-$(2) 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

check-floorplan:
	openroad -python -no_splash -exit $(TOP_ROOT)/scripts/check_floorplan.py \
	  --top $(FLOORPLAN_TOP_DB) --slice $(FLOORPLAN_SLICE_DB) --tracker $(FLOORPLAN_TRACKER_DB) \
	  --pending $(TOP_ROOT)/signoff/pending \
	  $(foreach d,cxp_top $(VIEW_DESIGNS),--route-layer $(d)=$(call flow_setting,$(d),MAX_ROUTING_LAYER))

test-check-floorplan:
	python3 $(TOP_ROOT)/tests/test_check_floorplan.py
