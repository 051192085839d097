# ---------------------------------------------------------------------------
# eco.mk  Timing ECO rounds of the 1.0 GHz revision
# ---------------------------------------------------------------------------

PROJECT_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD       = $(PROJECT_ROOT)/build/eco
ECO_THREADS    ?= 4
ECO_COMMON_DIR  = $(PROJECT_ROOT)/eco/common
ECO_CLOSE_FILES = $(PROJECT_ROOT)/scripts/eco_close.sh $(PROJECT_ROOT)/scripts/eco_timing.py \
                  $(ECO_COMMON_DIR)/setup_pass.tcl $(ECO_COMMON_DIR)/setup_swaps.tcl $(ECO_COMMON_DIR)/apply_swaps.tcl \
                  $(ECO_COMMON_DIR)/stage_timing.tcl $(ECO_COMMON_DIR)/hold_fix.tcl \
                  $(ECO_COMMON_DIR)/flat_timing.tcl $(PROJECT_ROOT)/scripts/level_export.tcl

# eco_flow LEVEL FOLDER TARGETS: the flow's own make, with its results and
# logs in an ECO folder
eco_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(PLACE_DONT_USE)' \
	RESULTS_DIR=$(2) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	$(3)

# eco_time LEVEL CONFIG FOLDER FUNC_SDC [FLOW_VARS]: sign-off's own
# extraction of a round, timed in one session a mode and corner
eco_time = ECO_THREADS=$(ECO_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	bash $(PROJECT_ROOT)/scripts/eco_close.sh time $(1) $(2) $(3) $(4) \
	$(PROJECT_ROOT)/constraints/$(1)_shift.sdc $(5)

# eco_close LEVEL CONFIG INPUT OUT FUNC_SDC [FLOW_VARS]: hold passes on the
# last round until the stage's timing meets setup and hold in both modes at
# both corners, then the database that meets them is copied to OUT
eco_close = ECO_THREADS=$(ECO_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) bash $(PROJECT_ROOT)/scripts/eco_close.sh close \
	$(1) $(2) $(3) $(4) $(5) $(PROJECT_ROOT)/constraints/$(1)_shift.sdc $(6)
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L

# eco_flat FOLDER_OF_SLICE FOLDER_OF_TRACKER SPEF_NAME: a top's closing stage
# also times hold flat at the fast corner, and setup and hold flat at the
# slow corner, with these partitions; flat hold at the fast corner ends at
# ECO_FLAT_HOLD_TARGET ps or more wherever the top can add a cell (the
# specification's target for the closed tops, doc/plan.rst 13.1)
ECO_FLAT_HOLD_TARGET ?= 3.0
eco_flat = ECO_FLAT_HOLD_TARGET=$(ECO_FLAT_HOLD_TARGET) \
	ECO_FLAT_LIBS="$(CHECKS_LIBS_fast)" ECO_FLAT_LIBS_SLOW="$(CHECKS_LIBS_slow)" \
	ECO_FLAT_PARTITIONS="cxp_slice=$(1)/6_final.odb=$(1)/$(3) cxp_tracker=$(2)/6_final.odb=$(2)/$(3)"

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
	$(call eco_time,cxp_slice,$(ECO_SLICE_CONFIG),$(ECO_SLICE)/$*,$(ECO_SLICE_SDC))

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

$(ECO_SLICE)/final/6_final.odb: $(ECO_SLICE)/$(ECO_SLICE_LAST)/6_final.odb \
		$(ECO_SLICE)/$(ECO_SLICE_LAST)/extraction/parasitics/SS.spef $(ECO_CLOSE_FILES)
	$(call eco_close,cxp_slice,$(ECO_SLICE_CONFIG),$(<D),$(@D),$(ECO_SLICE_SDC))

# Project's own count of the touched share and the SLVT share, and the
# macros and partitions of every round and hold pass held to the start
ECO_TOUCHED_MAX = 4
ECO_SLVT_MAX    = 35

# eco_pass_defs OUT: DEFs of the hold passes that eco_close.sh wrote next to
# OUT, listed when the recipe runs. A pass folder left by an earlier run is
# listed too, which can only add a failure.
eco_pass_defs = $$(for folder in $(1)_pass*; do [ -d $$folder ] && echo $$folder/6_final.def; done)

eco-targets-cxp_slice:
	python3 scripts/eco_targets.py $(ECO_SLICE)/start/6_final.def $(ECO_SLICE)/final/6_final.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX) \
	  --rounds $(foreach round,$(ECO_SLICE_ROUNDS),$(ECO_SLICE)/$(round)/6_final.def) \
	  $(call eco_pass_defs,$(ECO_SLICE)/final)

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
	$(call eco_time,cxp_tracker,$(ECO_TRACKER_CONFIG),$(ECO_TRACKER)/$*,$(ECO_TRACKER_SDC))

$(eval $(call eco_swap_round,cxp_tracker,$(ECO_TRACKER_SDC),start,round1))
$(eval $(call eco_round,cxp_tracker,$(ECO_TRACKER_CONFIG),$(ECO_TRACKER_SDC),round1,round2))

$(ECO_TRACKER)/final/6_final.odb: $(ECO_TRACKER)/$(ECO_TRACKER_LAST)/6_final.odb \
		$(ECO_TRACKER)/$(ECO_TRACKER_LAST)/extraction/parasitics/SS.spef $(ECO_CLOSE_FILES)
	$(call eco_close,cxp_tracker,$(ECO_TRACKER_CONFIG),$(<D),$(@D),$(ECO_TRACKER_SDC))

eco-targets-cxp_tracker:
	python3 scripts/eco_targets.py $(ECO_TRACKER)/start/6_final.def $(ECO_TRACKER)/final/6_final.def \
	  --touched-max $(ECO_TOUCHED_MAX) --slvt-max $(ECO_SLVT_MAX) \
	  --rounds $(foreach round,$(ECO_TRACKER_ROUNDS),$(ECO_TRACKER)/$(round)/6_final.def) \
	  $(call eco_pass_defs,$(ECO_TRACKER)/final)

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

# Passes only when the target check fails on every committed bad case
# (tests/cases/eco_targets): 4 of 12 cells touched with half of them SLVT,
# a slice macro moved and a slice partition flipped at the top
.PHONY: eco-targets-selftest

eco-targets-selftest:
	python3 tests/test_eco_targets.py

# ===========================================================================
# Closing stage of the routed top (960 MHz)
# ===========================================================================

# make top-close: the flow's routed top, timed on sign-off's own
# extraction in one session a mode and corner, with hold passes until it
# meets setup and hold (scripts/eco_close.sh). The flow's database stays as
# 6_final_routed.*, and the closed one takes the 6_final.* names that
# sign-off, the views, the checks and the hand-off read; its SPEF is
# sign-off's extraction at SS.
TOP_CLOSE          = $(ECO_BUILD)/cxp_top
TOP_CLOSE_RESULTS  = $(PROJECT_ROOT)/build/flow/cxp_top/results/asap7/cxp_top/base
TOP_CLOSE_SDC      = $(PROJECT_ROOT)/constraints/cxp_top_func.sdc

.PHONY: top-close

top-close:
	test -s $(TOP_CLOSE_RESULTS)/6_final.odb
	test -s $(TOP_CLOSE_RESULTS)/6_final_routed.odb || for f in odb gds def v sdc spef; do \
	  cp $(TOP_CLOSE_RESULTS)/6_final.$$f $(TOP_CLOSE_RESULTS)/6_final_routed.$$f; done
	rm -rf $(TOP_CLOSE) && mkdir -p $(TOP_CLOSE)/start
	for f in odb gds def v; do cp $(TOP_CLOSE_RESULTS)/6_final_routed.$$f $(TOP_CLOSE)/start/6_final.$$f; done
	ECO_DB_VAR=top_odb ECO_CLOCK_GATE_SWAP=1 \
	  $(call eco_flat,$(call view_results,cxp_slice),$(call view_results,cxp_tracker),6_final.spef) \
	  $(call eco_close,cxp_top,signoff/cxp_top.toml,$(TOP_CLOSE)/start,$(TOP_CLOSE)/closed,$(TOP_CLOSE_SDC))
	python3 scripts/eco_targets.py --frozen-only $(TOP_CLOSE)/start/6_final.def $(TOP_CLOSE)/closed/6_final.def \
	  --rounds $(call eco_pass_defs,$(TOP_CLOSE)/closed)
	for f in odb gds def v; do cp $(TOP_CLOSE)/closed/6_final.$$f $(TOP_CLOSE_RESULTS)/6_final.$$f; done
	cp $(TOP_CLOSE)/closed/extraction/parasitics/SS.spef $(TOP_CLOSE_RESULTS)/6_final.spef
