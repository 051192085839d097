# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of every level
# ---------------------------------------------------------------------------

HANDOFF_ROOT   := $(TOP_ROOT)/build/handoff
HANDOFF_LEVELS := cxp_slice cxp_tracker

.PHONY: handoff

# The partitions' Liberty and LEF are the top's views of the routed blocks,
# so the hand-off is made with VIEW_STAGE=6_final only.
handoff: top-handoff
	@test "$(VIEW_STAGE)" = 6_final || { echo "handoff: needs VIEW_STAGE=6_final"; exit 1; }
	@for level in $(HANDOFF_LEVELS); do \
	  results=$(TOP_ROOT)/build/flow/$$level/results/asap7/$$level/base; \
	  out=$(HANDOFF_ROOT)/$$level; \
	  mkdir -p $$out; \
	  cp $$results/6_final.gds $$out/$$level.gds || exit 1; \
	  cp $$results/6_final.v $$out/$$level.v || exit 1; \
	  cp $$results/6_final.spef $$out/$$level.spef || exit 1; \
	  cp $(TOP_VIEWS)/$$level.lef $(TOP_VIEWS)/$${level}_slow.lib $(TOP_VIEWS)/$${level}_typical.lib \
	     $(TOP_VIEWS)/$${level}_fast.lib $$out/ || exit 1; \
	  cp $(TOP_ROOT)/constraints/$${level}_func.sdc $(TOP_ROOT)/constraints/$${level}_shift.sdc $$out/ || exit 1; \
	done
	mkdir -p $(HANDOFF_ROOT)/cxp_top
	cp $(HANDOFF_DIR)/* $(HANDOFF_ROOT)/cxp_top/
	@ls -l $(HANDOFF_ROOT)/*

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
