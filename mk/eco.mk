# ---------------------------------------------------------------------------
# eco.mk  Timing ECO rounds of the 1.0 GHz revision
# ---------------------------------------------------------------------------

PROJECT_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD       = $(PROJECT_ROOT)/build/eco
ECO_THREADS    ?= 4
ECO_COMMON_DIR  = $(PROJECT_ROOT)/eco/common

# eco_flow LEVEL FOLDER TARGETS: the flow's own make, with its results and
# logs in an ECO folder
eco_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(PLACE_DONT_USE)' \
	RESULTS_DIR=$(2) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	$(3)

# eco_extract CONFIG ROUND OUT: sign-off's own extraction of a round
eco_extract = signoff run $(1) -D round=$(2) -j $(ECO_THREADS) --only parasitics --out $(3)

# ===========================================================================
# Slice
# ===========================================================================

# The start is the routed 960 MHz slice. Its results folder can be given on
# the command line, for example ECO_SLICE_START=/path/to/results/base.
ECO_SLICE_START ?= $(PROJECT_ROOT)/build/flow/cxp_slice/results/asap7/cxp_slice/base
ECO_SLICE        = $(ECO_BUILD)/cxp_slice
ECO_SLICE_CONFIG = signoff/cxp_slice_1ghz.toml
ECO_SLICE_SDC    = $(PROJECT_ROOT)/constraints/cxp_slice_1ghz_func.sdc
ECO_SLICE_ROUNDS = round1
ECO_SLICE_LAST   = $(lastword $(ECO_SLICE_ROUNDS))

.PHONY: eco-cxp_slice eco-cxp_slice-start eco-targets-cxp_slice

eco-cxp_slice: $(ECO_SLICE)/final/6_final.odb
	$(MAKE) --no-print-directory eco-targets-cxp_slice

eco-cxp_slice-start: $(ECO_SLICE)/start/6_final.odb

$(ECO_SLICE)/start/6_final.odb: $(ECO_SLICE_START)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_SLICE_START)/6_final.gds $(ECO_SLICE_START)/6_final.def $(ECO_SLICE_START)/1_synth.v $(@D)/
	cp $< $@

$(ECO_SLICE)/%/extraction/parasitics/SS.spef: $(ECO_SLICE)/%/6_final.odb
	$(call eco_extract,$(ECO_SLICE_CONFIG),$*,$(ECO_SLICE)/$*/extraction)

# eco_round LEVEL CONFIG SDC INPUT ROUND
define eco_round
$(ECO_BUILD)/$(1)/$(5)/6_final.odb: $(PROJECT_ROOT)/eco/$(1)/$(5).tcl $(ECO_BUILD)/$(1)/$(4)/6_final.odb \
		$(ECO_BUILD)/$(1)/$(4)/extraction/parasitics/SS.spef
	$$(call eco_flow,$(1),$(ECO_BUILD)/$(1)/$(5),run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/$(1)/$(5).tcl RUN_LOG_NAME_STEM=$(5) \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_BUILD)/$(1)/$(4)/6_final.odb \
	  ECO_PARASITICS=$(ECO_BUILD)/$(1)/$(4)/extraction/parasitics \
	  ECO_SDC=$(3) \
	  ECO_OUT_DIR=$(ECO_BUILD)/$(1)/$(5))
	$$(call eco_flow,$(1),$(ECO_BUILD)/$(1)/$(5),do-gds)
endef

# eco_swap_round LEVEL SDC INPUT ROUND: the round's script lists Vt swaps
# (eco/common/setup_swaps.tcl), and eco/common/apply_swaps.tcl makes them
# on the input database with every wire kept
define eco_swap_round
$(ECO_BUILD)/$(1)/$(4)/6_final.odb: $(PROJECT_ROOT)/eco/$(1)/$(4).tcl $(ECO_COMMON_DIR)/setup_swaps.tcl \
		$(ECO_COMMON_DIR)/apply_swaps.tcl $(ECO_BUILD)/$(1)/$(3)/6_final.odb \
		$(ECO_BUILD)/$(1)/$(3)/extraction/parasitics/SS.spef
	rm -rf $(ECO_BUILD)/$(1)/$(4)
	$$(call eco_flow,$(1),$(ECO_BUILD)/$(1)/$(4),run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/$(1)/$(4).tcl RUN_LOG_NAME_STEM=$(4) \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_BUILD)/$(1)/$(3)/6_final.odb \
	  ECO_PARASITICS=$(ECO_BUILD)/$(1)/$(3)/extraction/parasitics \
	  ECO_SDC=$(2) \
	  ECO_OUT_DIR=$(ECO_BUILD)/$(1)/$(4))
	$$(call eco_flow,$(1),$(ECO_BUILD)/$(1)/$(4),run \
	  RUN_SCRIPT=$(ECO_COMMON_DIR)/apply_swaps.tcl RUN_LOG_NAME_STEM=apply_swaps \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_BUILD)/$(1)/$(3)/6_final.odb \
	  ECO_OUT_DIR=$(ECO_BUILD)/$(1)/$(4))
	$$(call eco_flow,$(1),$(ECO_BUILD)/$(1)/$(4),do-gds)
endef

$(eval $(call eco_swap_round,cxp_slice,$(ECO_SLICE_SDC),start,round1))

$(ECO_SLICE)/final/6_final.odb: $(ECO_SLICE)/$(ECO_SLICE_LAST)/6_final.odb
	mkdir -p $(@D)
	cp $(<D)/6_final.gds $(<D)/6_final.def $(<D)/6_final.v $(@D)/
	cp $< $@

# Project's own count of the touched share and the SLVT share
ECO_TOUCHED_MAX = 4
ECO_SLVT_MAX    = 35

eco-targets-cxp_slice:
	python3 scripts/eco_targets.py $(ECO_SLICE)/start/6_final.def $(ECO_SLICE)/final/6_final.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX)

# ===========================================================================
# Tracker
# ===========================================================================

ECO_TRACKER_START ?= $(PROJECT_ROOT)/build/flow/cxp_tracker/results/asap7/cxp_tracker/base
ECO_TRACKER        = $(ECO_BUILD)/cxp_tracker
ECO_TRACKER_CONFIG = signoff/cxp_tracker_1ghz.toml
ECO_TRACKER_SDC    = $(PROJECT_ROOT)/constraints/cxp_tracker_1ghz_func.sdc
ECO_TRACKER_ROUNDS = round1 round2
ECO_TRACKER_LAST   = $(lastword $(ECO_TRACKER_ROUNDS))

.PHONY: eco-cxp_tracker eco-cxp_tracker-start eco-targets-cxp_tracker

eco-cxp_tracker: $(ECO_TRACKER)/final/6_final.odb
	$(MAKE) --no-print-directory eco-targets-cxp_tracker

eco-cxp_tracker-start: $(ECO_TRACKER)/start/6_final.odb

$(ECO_TRACKER)/start/6_final.odb: $(ECO_TRACKER_START)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_TRACKER_START)/6_final.gds $(ECO_TRACKER_START)/6_final.def $(ECO_TRACKER_START)/1_synth.v $(@D)/
	cp $< $@

$(ECO_TRACKER)/%/extraction/parasitics/SS.spef: $(ECO_TRACKER)/%/6_final.odb
	$(call eco_extract,$(ECO_TRACKER_CONFIG),$*,$(ECO_TRACKER)/$*/extraction)

$(eval $(call eco_swap_round,cxp_tracker,$(ECO_TRACKER_SDC),start,round1))
$(eval $(call eco_round,cxp_tracker,$(ECO_TRACKER_CONFIG),$(ECO_TRACKER_SDC),round1,round2))

$(ECO_TRACKER)/final/6_final.odb: $(ECO_TRACKER)/$(ECO_TRACKER_LAST)/6_final.odb
	mkdir -p $(@D)
	cp $(<D)/6_final.gds $(<D)/6_final.def $(<D)/6_final.v $(@D)/
	cp $< $@

eco-targets-cxp_tracker:
	python3 scripts/eco_targets.py $(ECO_TRACKER)/start/6_final.def $(ECO_TRACKER)/final/6_final.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX)

# ===========================================================================
# Extraction of the revision's final databases
# ===========================================================================

# Sign-off's SS and FF extraction of each level's final database, which the
# revision's flat timing and clock report read (make flat-sta REVISION=1ghz)
.PHONY: eco-extract-final

eco-extract-final: $(ECO_SLICE)/final/extraction/parasitics/SS.spef \
                   $(ECO_TRACKER)/final/extraction/parasitics/SS.spef \
                   $(ECO_BUILD)/cxp_top_1ghz/final/extraction/parasitics/SS.spef

# ===========================================================================
# Hold-fix stage of any level
# ===========================================================================

# make eco-hold-fix ECO_HOLD_LEVEL=cxp_top ECO_HOLD_IN=FOLDER ECO_HOLD_OUT=FOLDER
# ECO_HOLD_SDC=FILE, where FOLDER/6_final.odb is the input and
# FOLDER/extraction/parasitics holds sign-off's SS.spef and FF.spef of it
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L

.PHONY: eco-hold-fix

eco-hold-fix:
	$(call eco_flow,$(ECO_HOLD_LEVEL),$(ECO_HOLD_OUT),run \
	  RUN_SCRIPT=$(ECO_COMMON_DIR)/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) \
	  ECO_IN_ODB=$(ECO_HOLD_IN)/6_final.odb \
	  ECO_PARASITICS=$(ECO_HOLD_IN)/extraction/parasitics \
	  ECO_SDC=$(ECO_HOLD_SDC) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  ECO_OUT_DIR=$(ECO_HOLD_OUT))
	$(call eco_flow,$(ECO_HOLD_LEVEL),$(ECO_HOLD_OUT),do-gds)

# ===========================================================================
# Sign-off of a round
# ===========================================================================

# make eco-signoff-cxp_slice-round1
eco-signoff-cxp_slice-%:
	signoff run $(ECO_SLICE_CONFIG) -D round=$* -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff_slice_$*

eco-signoff-cxp_tracker-%:
	signoff run $(ECO_TRACKER_CONFIG) -D round=$* -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff_tracker_$*

# ===========================================================================
# Checks of the project's own script
# ===========================================================================

# Passes only when the target check fails on the committed bad case, in
# which 4 of 12 instances are touched and half of the cells are SLVT
.PHONY: eco-targets-selftest

eco-targets-selftest:
	python3 scripts/eco_targets.py tests/cases/eco_targets/start.def tests/cases/eco_targets/touched.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco-targets-selftest: PASS (the check failed on the bad case)"; \
	else echo "eco-targets-selftest: FAIL (exit $$status on the bad case)"; exit 1; fi

# ===========================================================================
# Closing stage of the routed top (960 MHz)
# ===========================================================================

# make top-close: the flow's routed top, then leaf clock drivers moved to
# their registers (eco/cxp_top/clock_leaves.tcl), then the hold-fix stage,
# each on sign-off's own extraction of its input. The flow's database stays
# as 6_final_routed.*, and the closed one takes the 6_final.* names that
# sign-off, the views, the checks and the hand-off read; its SPEF is
# sign-off's extraction at SS.
TOP_CLOSE          = $(ECO_BUILD)/cxp_top
TOP_CLOSE_RESULTS  = $(PROJECT_ROOT)/build/flow/cxp_top/results/asap7/cxp_top/base
TOP_CLOSE_SDC      = $(PROJECT_ROOT)/constraints/cxp_top_func.sdc
ECO_LEAF_MAX_UM   ?= 30
top_close_extract  = signoff run signoff/cxp_top.toml -j $(ECO_THREADS) --only parasitics --out $(1)/extraction \
                     -D top_odb=$(1)/6_final.odb

.PHONY: top-close

top-close:
	test -s $(TOP_CLOSE_RESULTS)/6_final.odb
	test -s $(TOP_CLOSE_RESULTS)/6_final_routed.odb || for f in odb gds def v sdc spef; do \
	  cp $(TOP_CLOSE_RESULTS)/6_final.$$f $(TOP_CLOSE_RESULTS)/6_final_routed.$$f; done
	rm -rf $(TOP_CLOSE) && mkdir -p $(TOP_CLOSE)/start
	cp $(TOP_CLOSE_RESULTS)/6_final_routed.odb $(TOP_CLOSE)/start/6_final.odb
	$(call top_close_extract,$(TOP_CLOSE)/start)
	$(call eco_flow,cxp_top,$(TOP_CLOSE)/leaves,run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/cxp_top/clock_leaves.tcl RUN_LOG_NAME_STEM=clock_leaves \
	  ECO_COMMON_DIR=$(ECO_COMMON_DIR) ECO_IN_ODB=$(TOP_CLOSE)/start/6_final.odb \
	  ECO_PARASITICS=$(TOP_CLOSE)/start/extraction/parasitics ECO_SDC=$(TOP_CLOSE_SDC) \
	  ECO_LEAF_MAX_UM=$(ECO_LEAF_MAX_UM) ECO_OUT_DIR=$(TOP_CLOSE)/leaves)
	$(call top_close_extract,$(TOP_CLOSE)/leaves)
	$(MAKE) --no-print-directory eco-hold-fix ECO_HOLD_LEVEL=cxp_top ECO_HOLD_IN=$(TOP_CLOSE)/leaves \
	  ECO_HOLD_OUT=$(TOP_CLOSE)/hold ECO_HOLD_SDC=$(TOP_CLOSE_SDC)
	$(call top_close_extract,$(TOP_CLOSE)/hold)
	for f in odb gds def v; do cp $(TOP_CLOSE)/hold/6_final.$$f $(TOP_CLOSE_RESULTS)/6_final.$$f; done
	cp $(TOP_CLOSE)/hold/extraction/parasitics/SS.spef $(TOP_CLOSE_RESULTS)/6_final.spef
