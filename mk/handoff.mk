# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of both revisions
# ---------------------------------------------------------------------------

HANDOFF_ROOT   := $(TOP_ROOT)/build/handoff
HANDOFF_LEVELS := cxp_slice cxp_tracker cxp_top

.PHONY: handoff handoff-960 handoff-1ghz

# ===========================================================================
# Sources of each revision
# ===========================================================================

# Routed databases, sign-off's SS and FF extraction of each, Liberty and LEF
# folders, and the functional SDC's name
handoff_results_960_cxp_slice    = $(TOP_ROOT)/build/flow/cxp_slice/results/asap7/cxp_slice/base
handoff_results_960_cxp_tracker  = $(TOP_ROOT)/build/flow/cxp_tracker/results/asap7/cxp_tracker/base
handoff_results_960_cxp_top      = $(TOP_RESULTS)
handoff_results_1ghz_cxp_slice   = $(TOP_ROOT)/build/eco/cxp_slice/final
handoff_results_1ghz_cxp_tracker = $(TOP_ROOT)/build/eco/cxp_tracker/final
handoff_results_1ghz_cxp_top     = $(TOP_ROOT)/build/eco/cxp_top_1ghz/final

handoff_spef_960_cxp_slice    = $(HANDOFF_ROOT)/extraction/cxp_slice/parasitics
handoff_spef_960_cxp_tracker  = $(HANDOFF_ROOT)/extraction/cxp_tracker/parasitics
handoff_spef_960_cxp_top      = $(TOP_ROOT)/build/eco/cxp_top/closed/extraction/parasitics
handoff_spef_1ghz_cxp_slice   = $(handoff_results_1ghz_cxp_slice)/extraction/parasitics
handoff_spef_1ghz_cxp_tracker = $(handoff_results_1ghz_cxp_tracker)/extraction/parasitics
handoff_spef_1ghz_cxp_top     = $(handoff_results_1ghz_cxp_top)/extraction/parasitics

handoff_views_960_cxp_slice    = $(TOP_VIEWS)
handoff_views_960_cxp_tracker  = $(TOP_VIEWS)
handoff_views_960_cxp_top      = $(HANDOFF_DIR)
handoff_views_1ghz_cxp_slice   = $(TOP_ROOT)/build/eco/views_1ghz
handoff_views_1ghz_cxp_tracker = $(TOP_ROOT)/build/eco/views_1ghz
handoff_views_1ghz_cxp_top     = $(HANDOFF_1GHZ_DIR)

handoff_func_960  = func
handoff_func_1ghz = 1ghz_func

# ===========================================================================
# Views of the 1.0 GHz top
# ===========================================================================

# Written as the 960 MHz top's are (flow_top.mk), from the top's final ECO
# database with the revised partitions' views
HANDOFF_1GHZ_DIR  = $(TOP_ROOT)/build/top/handoff_1ghz
HANDOFF_1GHZ_SDC  = $(HANDOFF_1GHZ_DIR)/cxp_top_nodrive.sdc
handoff_1ghz_libs = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_ROOT=$(TOP_ROOT) \
                      print-$(VIEW_LIB_$(1))_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p') \
                    $(foreach d,$(VIEW_DESIGNS),$(handoff_views_1ghz_cxp_slice)/$(d)_$(1).lib)

$(HANDOFF_1GHZ_SDC): $(TOP_ROOT)/constraints/cxp_top_1ghz_func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(foreach c,$(VIEW_CORNERS),$(eval $(call liberty_view,$(HANDOFF_1GHZ_DIR)/cxp_top_$(c).lib,cxp_top,$(c),\
  $(handoff_results_1ghz_cxp_top)/6_final.odb,$(HANDOFF_1GHZ_SDC),$(handoff_spef_1ghz_cxp_top)/SS.spef,\
  $(call handoff_1ghz_libs,$(c)),$(if $(filter slow,$(c)),$(HANDOFF_1GHZ_DIR)/cxp_top.lef))))

# ===========================================================================
# Sign-off's extraction of the 960 MHz partitions
# ===========================================================================

define handoff_extraction
$(HANDOFF_ROOT)/extraction/$(1)/parasitics/SS.spef: $(handoff_results_960_$(1))/6_final.odb
	rm -rf $(HANDOFF_ROOT)/extraction/$(1)
	signoff run signoff/$(1).toml -j $(TOP_THREADS) --only parasitics --out $(HANDOFF_ROOT)/extraction/$(1)
	test -s $$@
endef
$(foreach level,cxp_slice cxp_tracker,$(eval $(call handoff_extraction,$(level))))

# ===========================================================================
# Hand-off folders
# ===========================================================================

# handoff_copy REVISION LEVEL: GDS, netlist, LEF, Liberty at SS, TT and FF,
# SPEF at SS and FF, and the SDC of each mode
handoff_copy = \
	out=$(HANDOFF_ROOT)/$(1)/$(2); rm -rf $$out; mkdir -p $$out && \
	cp $(handoff_results_$(1)_$(2))/6_final.gds $$out/$(2).gds && \
	cp $(handoff_results_$(1)_$(2))/6_final.v $$out/$(2).v && \
	cp $(handoff_views_$(1)_$(2))/$(2).lef $$out/ && \
	$(foreach c,$(VIEW_CORNERS),cp $(handoff_views_$(1)_$(2))/$(2)_$(c).lib $$out/ &&) \
	cp $(handoff_spef_$(1)_$(2))/SS.spef $$out/$(2)_SS.spef && \
	cp $(handoff_spef_$(1)_$(2))/FF.spef $$out/$(2)_FF.spef && \
	cp $(TOP_ROOT)/constraints/$(2)_$(handoff_func_$(1)).sdc $(TOP_ROOT)/constraints/$(2)_shift.sdc $$out/

# The partitions' Liberty and LEF are the top's views of the routed blocks,
# so the hand-off is made with VIEW_STAGE=6_final only.
handoff-960: top-handoff $(foreach level,cxp_slice cxp_tracker,$(HANDOFF_ROOT)/extraction/$(level)/parasitics/SS.spef)
	@test "$(VIEW_STAGE)" = 6_final || { echo "handoff: needs VIEW_STAGE=6_final"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,960,$(level)) || exit 1;)
	@ls -l $(HANDOFF_ROOT)/960/*

handoff-1ghz: $(foreach c,$(VIEW_CORNERS),$(HANDOFF_1GHZ_DIR)/cxp_top_$(c).lib)
	test -s $(HANDOFF_1GHZ_DIR)/cxp_top.lef
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,1ghz,$(level)) || exit 1;)
	@ls -l $(HANDOFF_ROOT)/1ghz/*

handoff: handoff-960 handoff-1ghz

# ===========================================================================
# Pictures of the routed levels for the documents
# ===========================================================================

IMAGE_WIDTH_cxp_slice   := 300
IMAGE_WIDTH_cxp_tracker := 90

.PHONY: layout-images

# The top's picture is its floorplan (top-image), since its GDS drawn whole
# shows little but the power grid.
layout-images: top-image
	for level in cxp_slice cxp_tracker; do \
	  width=$$(case $$level in cxp_slice) echo $(IMAGE_WIDTH_cxp_slice);; \
	    *) echo $(IMAGE_WIDTH_cxp_tracker);; esac); \
	  IMAGE_GDS=$(TOP_ROOT)/build/flow/$$level/results/asap7/$$level/base/6_final.gds \
	  IMAGE_PNG=$(TOP_ROOT)/doc/images/$${level}_routed.png IMAGE_WIDTH=$$width \
	  klayout -zz -r $(TOP_ROOT)/flow/common/cxp_gds_image.py || exit 1; \
	done
