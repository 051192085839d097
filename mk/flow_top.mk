# ---------------------------------------------------------------------------
# flow_top.mk  Partition views, top flow and hand-off views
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
        test-check-floorplan clean-top top-cts top-route top-final top-gds top-clock-report \
        top-handoff

# ===========================================================================
# Partition views
# ===========================================================================

# Stage of the partition database that the views are written from:
# 3_place while the partitions are placed, 6_final once they are routed.
VIEW_STAGE       ?= 3_place
VIEW_CORNERS     := slow typical fast
VIEW_LIB_slow    := WC
VIEW_LIB_typical := TC
VIEW_LIB_fast    := BC
VIEW_DESIGNS     := cxp_slice cxp_tracker
VIEW_SCRIPT      := $(TOP_ROOT)/flow/cxp_top/cxp_top_views.tcl

view_results   = $(TOP_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
view_config    = $(TOP_ROOT)/flow/$(1)/config.mk
view_libs      = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(call view_config,$(1)) PROJECT_ROOT=$(TOP_ROOT) \
                   print-$(VIEW_LIB_$(2))_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

# A routed database is timed with its extracted parasitics and propagated
# clocks. Placed databases are timed from placement estimates.
view_spef      = $(if $(filter 6_final,$(VIEW_STAGE)),$(call view_results,$(1))/6_final.spef)

# ---------------------------------------------------------------------------
# Liberty of one level at one corner
# ---------------------------------------------------------------------------

# $(call liberty_view,LIB,DESIGN,CORNER,ODB,SDC,SPEF,LIBS,LEF)
# writes LIB in one OpenROAD session that loads only the corner's LIBS. SDC
# must hold no set_driving_cell. SPEF may be empty (placement estimate) or a
# file that is extracted in the session when missing. LEF, if not empty, is
# written from ODB in the same session. Any level can use it, for example
#   $(eval $(call liberty_view,out/cxp_slice_fast.lib,cxp_slice,fast,\
#     db.odb,nodrive.sdc,db.spef,$$(call view_libs,cxp_slice,fast),))
define liberty_view
$(strip $(1)): $(strip $(4)) $(strip $(5)) $(VIEW_SCRIPT)
	@mkdir -p $$(dir $(strip $(1)))
	VIEW_DESIGN=$(strip $(2)) VIEW_CORNER=$(strip $(3)) VIEW_OUT=$(strip $(1)) \
	VIEW_ODB=$(strip $(4)) VIEW_SDC=$(strip $(5)) VIEW_SPEF='$(strip $(6))' \
	VIEW_LIBS="$(strip $(7))" VIEW_LEF='$(strip $(8))' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(VIEW_SCRIPT) \
	  2>&1 | tee $(basename $(strip $(1))).log; test $$$${PIPESTATUS[0]} -eq 0
	@test -s $(strip $(1))
endef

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

$(foreach d,$(VIEW_DESIGNS),$(foreach c,$(VIEW_CORNERS),$(eval $(call liberty_view,\
  $(TOP_VIEWS)/$(d)_$(c).lib,$(d),$(c),$(call view_results,$(d))/$(VIEW_STAGE).odb,\
  $(TOP_VIEWS)/$(d).sdc,$(call view_spef,$(d)),$(call view_libs,$(d),$(c)),\
  $(if $(filter slow,$(c)),$(TOP_VIEWS)/$(d).lef)))))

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

# ===========================================================================
# Top level after placement
# ===========================================================================

# Each stage restarts from the saved database of the stage before, without
# ORFS's own check of the earlier stages, so that new views do not start the
# top again from synthesis. Delete a stage's database to redo it.
# Views of placed partitions time their registers from an ideal clock at the
# pin, so the trunk is then balanced to the pins themselves.
TOP_LATENCY       = $(if $(filter 3_place,$(VIEW_STAGE)),CXP_PARTITION_LATENCY_PS=0)
TOP_STAGE         = $(TOP_ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' $(TOP_LATENCY)
TOP_PARTITION_GDS = $(foreach d,$(VIEW_DESIGNS),$(call view_results,$(d))/6_final.gds)

# Shift mode hold is repaired in a session of its own after the clock step
# (cxp_top_shift_hold.tcl).
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_STAGE) do-cts
	$(TOP_STAGE) RUN_SCRIPT=$(TOP_ROOT)/flow/cxp_top/cxp_top_shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold run

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_STAGE) do-route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_STAGE) do-final

# The merge needs every partition's routed GDS, and stops without them.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	@for gds in $(TOP_PARTITION_GDS); do \
	  test -s $$gds || { echo "top-gds: partition GDS $$gds is missing"; exit 1; }; done
	$(TOP_STAGE) do-gds
	@test -s $@

$(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb ;

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# Insertion delay and skew of the top's registers and the partition clock
# pins on the final database, one session per corner
TOP_REPORT_DIR = $(TOP_ROOT)/build/top/reports
REPORT_LIB_slow := WC
REPORT_LIB_fast := BC
top_libs        = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_ROOT=$(TOP_ROOT) \
                    print-$(1)_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

$(TOP_REPORT_DIR)/6_final_nodrive.sdc: $(TOP_RESULTS)/6_final.sdc
	@mkdir -p $(TOP_REPORT_DIR)
	grep -v '^ *set_driving_cell' $< > $@

define clock_report_rule
$(TOP_REPORT_DIR)/clock_$(1).rpt: $(TOP_RESULTS)/6_final.odb $(TOP_REPORT_DIR)/6_final_nodrive.sdc \
                                  $(TOP_ROOT)/flow/cxp_top/cxp_top_clock_report.tcl
	CLOCK_REPORT_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_REPORT_CORNER=$(1) \
	CLOCK_REPORT_SDC=$(TOP_REPORT_DIR)/6_final_nodrive.sdc CLOCK_REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	CLOCK_REPORT_VIEWS=$(TOP_VIEWS) CLOCK_REPORT_OUT=$$@ \
	CLOCK_REPORT_LIBS="$$(call top_libs,$(REPORT_LIB_$(1)))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads 1 -exit $(TOP_ROOT)/flow/cxp_top/cxp_top_clock_report.tcl \
	  > $(TOP_REPORT_DIR)/clock_$(1).log 2>&1
	@test -s $$@
endef
$(foreach c,slow fast,$(eval $(call clock_report_rule,$(c))))

top-clock-report: $(TOP_REPORT_DIR)/clock_slow.rpt $(TOP_REPORT_DIR)/clock_fast.rpt

# ===========================================================================
# Hand-off views of the top
# ===========================================================================

HANDOFF_DIR  = $(TOP_ROOT)/build/top/handoff
HANDOFF_SDC  = $(HANDOFF_DIR)/cxp_top_nodrive.sdc
handoff_libs = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_ROOT=$(TOP_ROOT) \
                 print-$(VIEW_LIB_$(1))_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p') \
               $(foreach d,$(VIEW_DESIGNS),$(TOP_VIEWS)/$(d)_$(1).lib)

$(HANDOFF_SDC): $(TOP_RESULTS)/6_final.sdc
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(foreach c,$(VIEW_CORNERS),$(eval $(call liberty_view,$(HANDOFF_DIR)/cxp_top_$(c).lib,cxp_top,$(c),\
  $(TOP_RESULTS)/6_final.odb,$(HANDOFF_SDC),$(TOP_RESULTS)/6_final.spef,$(call handoff_libs,$(c)),\
  $(if $(filter slow,$(c)),$(HANDOFF_DIR)/cxp_top.lef))))

top-handoff: $(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/cxp_top_$(c).lib)
	test -s $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/cxp_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/cxp_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/cxp_top.spef
	cp $(TOP_ROOT)/constraints/cxp_top_func.sdc $(TOP_ROOT)/constraints/cxp_top_shift.sdc $(HANDOFF_DIR)/
	test -s $(HANDOFF_DIR)/cxp_top.lef

# ===========================================================================
# Global route study
# ===========================================================================

# Global route only, to read the spine's usage per layer and its overflow.
top-groute: top-place
	cd $(TOP_WORK) && TOP_RESULTS=$(TOP_RESULTS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_ROOT)/flow/cxp_top/cxp_top_groute.tcl 2>&1 | tee $(TOP_WORK)/groute.log

# Floorplan picture of the top for the documents, with the partitions drawn
# from their own final databases. The databases are not prerequisites, so
# that a picture never starts the flow.
IMAGE_STAGE        ?= 6_final
IMAGE_WORK         ?= $(TOP_ROOT)/build/picture
IMAGE_SLICE_DB     ?= $(call view_results,cxp_slice)/6_final.odb
IMAGE_TRACKER_DB   ?= $(call view_results,cxp_tracker)/6_final.odb
IMAGE_NAME_3_place := cxp_top_placed
IMAGE_NAME_6_final := cxp_top_routed
IMAGE_TOP_PNG       = $(TOP_ROOT)/doc/images/$(IMAGE_NAME_$(IMAGE_STAGE)).png

top-image:
	mkdir -p $(IMAGE_WORK)
	IMAGE_ODB=$(TOP_RESULTS)/$(IMAGE_STAGE).odb IMAGE_BOXES=$(IMAGE_WORK)/cxp_top_$(IMAGE_STAGE).boxes \
	IMAGE_PARTITIONS="cxp_slice $(IMAGE_SLICE_DB) cxp_tracker $(IMAGE_TRACKER_DB)" \
	openroad -threads 1 -no_init -no_splash -exit $(TOP_ROOT)/flow/cxp_top/cxp_top_image.tcl
	IMAGE_BOXES=$(IMAGE_WORK)/cxp_top_$(IMAGE_STAGE).boxes IMAGE_PNG=$(IMAGE_TOP_PNG) IMAGE_WIDTH=800 \
	klayout -zz -r $(TOP_ROOT)/flow/cxp_top/cxp_top_image.py
	test $$(stat -c %s $(IMAGE_TOP_PNG)) -lt 300000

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

# ===========================================================================
# Names on the final database
# ===========================================================================

# Renames nets and instances whose names hold a bare bracket, which
# extraction reads as a bus bit (cxp_top_net_names.tcl). The clock
# post-script names its delay buffers without them from commit 25bccc9
# on, so on a database of the current flow this renames nothing.
# Only names change; 6_final.v, .def and .spef of the flow keep the old ones.
.PHONY: top-names
top-names:
	test -s $(TOP_RESULTS)/6_final.odb
	NAMES_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit \
	  $(TOP_ROOT)/flow/cxp_top/cxp_top_net_names.tcl
