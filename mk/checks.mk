# ---------------------------------------------------------------------------
# checks.mk  Flat timing, clock report and the remaining targets
# ---------------------------------------------------------------------------

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PLATFORM  = $(FLOW_HOME)/platforms/asap7
CHECKS_LEVELS   := cxp_top cxp_slice cxp_tracker

# Stage of every level's database (STAGE_cxp_slice and the like for one
# level), and what the sessions read with it.
#   CHECKS_PARASITICS  extracted (default), estimate or none
#   CHECKS_SPEF        flow (LEVEL/results/STAGE.spef) or signoff
#                      (build/signoff/LEVEL/parasitics/SS.spef and FF.spef)
#   CHECKS_CLOCKS      auto (propagated where the levels have a tree, ideal
#                      before), ideal, or bare (the untreed clock nets of a
#                      placed database propagated, to try the scripts)
STAGE             ?= 6_final
CHECKS_PARASITICS ?= extracted
CHECKS_SPEF       ?= flow
CHECKS_CLOCKS     ?= auto
CHECKS_BUILD      := $(CHECKS_ROOT)/build/checks

# Revision under check: 960 reads the flow's databases, 1ghz the final
# databases of the ECO rounds with sign-off's extraction of each and the
# revision's functional SDCs and partition views
REVISION          ?= 960
checks_1ghz        = $(filter 1ghz,$(REVISION))
checks_eco_final_cxp_slice   := build/eco/cxp_slice/final
checks_eco_final_cxp_tracker := build/eco/cxp_tracker/final
checks_eco_final_cxp_top     := build/eco/cxp_top_1ghz/final
checks_func_sdc    = $(CHECKS_ROOT)/constraints/$(1)$(if $(checks_1ghz),_1ghz)_func.sdc

ifneq ($(filter-out extracted estimate none,$(CHECKS_PARASITICS))$(filter-out flow signoff,$(CHECKS_SPEF))$(filter-out auto ideal bare,$(CHECKS_CLOCKS)),)
$(error checks: CHECKS_PARASITICS, CHECKS_SPEF or CHECKS_CLOCKS has an unknown value)
endif

checks_empty      :=
checks_space      := $(checks_empty) $(checks_empty)
CHECKS_RUN         = $(CHECKS_BUILD)/$(subst $(checks_space),,$(STAGE)$(foreach level,$(CHECKS_LEVELS), \
                       $(if $(STAGE_$(level)),-$(level)_$(STAGE_$(level))))$(if $(filter-out extracted,$(CHECKS_PARASITICS)),-$(CHECKS_PARASITICS))$(if $(filter signoff,$(CHECKS_SPEF)),-signoff)$(if $(checks_1ghz),-1ghz))

checks_stage   = $(if $(checks_1ghz),6_final,$(or $(STAGE_$(1)),$(STAGE)))
checks_results = $(if $(checks_1ghz),$(CHECKS_ROOT)/$(checks_eco_final_$(1)),$(CHECKS_ROOT)/build/flow/$(1)/results/asap7/$(1)/base)
checks_odb     = $(call checks_results,$(1))/$(call checks_stage,$(1)).odb

# Clocks of a scope: a level or flat, which needs a tree in every level
checks_tree   = $(if $(filter-out 4_% 5_% 6_%,$(foreach level,$(1),$(call checks_stage,$(level)))),,tree)
checks_clocks = $(strip $(if $(filter ideal,$(CHECKS_CLOCKS)),ideal,$(if $(call checks_tree,$(1)),propagated, \
                  $(if $(filter bare,$(CHECKS_CLOCKS)),bare,ideal))))
checks_netlist = $(CHECKS_RUN)/export/$(1).v
checks_view_dir = $(CHECKS_ROOT)/build/$(if $(checks_1ghz),eco/views_1ghz,flow/views)
checks_views   = $(checks_view_dir)/cxp_slice_$(1).lib $(checks_view_dir)/cxp_tracker_$(1).lib

.PHONY: flat-sta clock-report check-targets checks-self-test via-enclosure

# ===========================================================================
# Libraries
# ===========================================================================

# Read once from the platform, on first use only
checks_flow_libs = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(CHECKS_ROOT)/flow/cxp_slice/config.mk PROJECT_ROOT=$(CHECKS_ROOT) \
                     print-$(1)_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')
CHECKS_MACRO_LIBS = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                    $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
CHECKS_LIBS_slow  = $(eval CHECKS_LIBS_slow := $(call checks_flow_libs,WC) $(CHECKS_MACRO_LIBS))$(CHECKS_LIBS_slow)
CHECKS_LIBS_fast  = $(eval CHECKS_LIBS_fast := $(call checks_flow_libs,BC) $(CHECKS_MACRO_LIBS))$(CHECKS_LIBS_fast)

# ===========================================================================
# Netlists and parasitics of each level
# ===========================================================================

checks_spef_file = $(strip \
  $(if $(filter estimate,$(CHECKS_PARASITICS)),$(CHECKS_RUN)/export/$(1).estimate.spef, \
  $(if $(checks_1ghz),$(call checks_results,$(1))/extraction/parasitics/$(checks_corner_$(2)).spef, \
  $(if $(filter signoff,$(CHECKS_SPEF)),$(CHECKS_ROOT)/build/signoff/$(1)/parasitics/$(checks_corner_$(2)).spef, \
  $(call checks_results,$(1))/$(call checks_stage,$(1)).spef))))
checks_corner_slow      := SS
checks_corner_fast      := FF
checks_parasitics_label = $(if $(filter estimate,$(CHECKS_PARASITICS)),estimated,$(CHECKS_PARASITICS))

# The export is skipped when the database is missing, and the sessions then
# fail on the missing netlist.
define checks_export_rule
$(CHECKS_RUN)/export/$(1).v: $(wildcard $(call checks_odb,$(1)))
	@mkdir -p $$(@D)
	@if [ ! -f $(call checks_odb,$(1)) ]; then echo "checks: no database $(call checks_odb,$(1))"; exit 0; fi; \
	EXPORT_LIBS="$$(CHECKS_LIBS_slow)" EXPORT_ODB=$(call checks_odb,$(1)) EXPORT_VERILOG=$$@ EXPORT_SPEF= \
	openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/level_export.tcl \
	  > $$@.log 2>&1 || { echo "checks: netlist of $(1) failed, see $$@.log"; rm -f $$@; }

$(CHECKS_RUN)/export/$(1).estimate.spef: $(wildcard $(call checks_odb,$(1)))
	@mkdir -p $$(@D)
	@if [ ! -f $(call checks_odb,$(1)) ]; then echo "checks: no database $(call checks_odb,$(1))"; exit 0; fi; \
	EXPORT_LIBS="$$(CHECKS_LIBS_slow) $(if $(filter cxp_top,$(1)),$(call checks_views,slow))" \
	EXPORT_ODB=$(call checks_odb,$(1)) EXPORT_VERILOG= EXPORT_SPEF=$$@ \
	EXPORT_SDC=$(call checks_results,$(1))/$(call checks_stage,$(1)).sdc PLATFORM_DIR=$(CHECKS_PLATFORM) \
	openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/level_export.tcl \
	  > $$@.log 2>&1 || { echo "checks: estimate of $(1) failed, see $$@.log"; rm -f $$@; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_export_rule,$(level))))

CHECKS_NETLISTS = $(foreach level,$(CHECKS_LEVELS),$(call checks_netlist,$(level)))
CHECKS_SPEFS    = $(if $(filter estimate,$(CHECKS_PARASITICS)), \
                    $(foreach level,$(CHECKS_LEVELS),$(CHECKS_RUN)/export/$(level).estimate.spef))

# Inputs of one session: missing ones are written to its log, and the
# session is not started. A stage without extracted parasitics fails here
# unless CHECKS_PARASITICS asks for an estimate or none.
CHECKS_HINT   = not started with inputs missing; CHECKS_PARASITICS=estimate or none runs without extracted parasitics
checks_inputs = files="$(1)"; missing=0; \
  for file in $$$$files; do [ -s $$$$file ] || { echo "missing input: $$$$file"; missing=1; }; done

# ===========================================================================
# Flat timing: both modes at SS and FF, one corner a session
# ===========================================================================

# SIGNOFF_MODE makes the SDCs hold the test inputs as the sign-off modes do.

CHECKS_FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

define checks_flat_rule
.PHONY: checks-flat-$(1)_$(2)
checks-flat-$(1)_$(2): $(CHECKS_NETLISTS) $(CHECKS_SPEFS)
	@mkdir -p $(CHECKS_RUN)/flat
	@rm -f $(CHECKS_RUN)/flat/$(1)_$(2).*
	@$(call checks_inputs,$(CHECKS_NETLISTS) $(if $(filter none,$(CHECKS_PARASITICS)),, \
	  $(foreach level,$(CHECKS_LEVELS),$(call checks_spef_file,$(level),$(2))))) \
	> $(CHECKS_RUN)/flat/$(1)_$(2).log; \
	if [ $$$$missing = 1 ]; then echo "$(CHECKS_HINT)" >> $(CHECKS_RUN)/flat/$(1)_$(2).log; \
	  echo "checks: flat $(1) $(2) not started, inputs missing"; exit 0; fi; \
	echo "checks: flat $(1) $(2) on $(notdir $(CHECKS_RUN))"; \
	SIGNOFF_MODE=$(1) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_PARASITICS=$(checks_parasitics_label) \
	FLAT_CLOCKS=$(call checks_clocks,$(CHECKS_LEVELS)) FLAT_OUT=$(CHECKS_RUN)/flat/$(1)_$(2) \
	FLAT_LIBS="$$(CHECKS_LIBS_$(2))" FLAT_NETLISTS="$(CHECKS_NETLISTS)" \
	$(foreach level,$(CHECKS_LEVELS),FLAT_SPEF_$(level)=$(call checks_spef_file,$(level),$(2))) \
	FLAT_SDC=$(if $(filter func,$(1)),$(call checks_func_sdc,cxp_top),$(CHECKS_ROOT)/constraints/cxp_top_$(1).sdc) \
	timeout 1800 sta -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/flat_sta.tcl \
	  >> $(CHECKS_RUN)/flat/$(1)_$(2).log 2>&1 || echo "exit code $$$$?" >> $(CHECKS_RUN)/flat/$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call checks_flat_rule,$(mode),$(corner)))))

flat-sta: $(addprefix checks-flat-,$(CHECKS_FLAT_SESSIONS))
	python3 $(CHECKS_ROOT)/scripts/timing_summary.py flat $(CHECKS_RUN)/flat \
	  --pending $(CHECKS_ROOT)/signoff/pending | tee $(CHECKS_RUN)/flat/summary.txt; \
	exit $${PIPESTATUS[0]}

# ===========================================================================
# Clock report: each level alone and flat, at SS and FF
# ===========================================================================

checks_clock_netlists = $(if $(filter flat,$(1)),$(CHECKS_NETLISTS),$(call checks_netlist,$(1)))
checks_clock_libs     = $(CHECKS_LIBS_$(2)) $(if $(filter cxp_top,$(1)),$(call checks_views,$(2)))
checks_clock_sdc      = $(call checks_func_sdc,$(if $(filter flat,$(1)),cxp_top,$(1)))
checks_clock_levels   = $(if $(filter flat,$(1)),$(CHECKS_LEVELS),$(1))

define checks_clock_rule
.PHONY: checks-clock-$(1)_$(2)
checks-clock-$(1)_$(2): $(call checks_clock_netlists,$(1)) $(CHECKS_SPEFS)
	@mkdir -p $(CHECKS_RUN)/clock
	@rm -f $(CHECKS_RUN)/clock/$(1)_$(2).*
	@$(call checks_inputs,$(call checks_clock_netlists,$(1)) \
	  $(if $(filter cxp_top,$(1)),$(call checks_views,$(2))) $(if $(filter none,$(CHECKS_PARASITICS)),, \
	  $(foreach level,$(call checks_clock_levels,$(1)),$(call checks_spef_file,$(level),$(2))))) \
	> $(CHECKS_RUN)/clock/$(1)_$(2).log; \
	if [ $$$$missing = 1 ]; then echo "$(CHECKS_HINT)" >> $(CHECKS_RUN)/clock/$(1)_$(2).log; \
	  echo "checks: clock $(1) $(2) not started, inputs missing"; exit 0; fi; \
	echo "checks: clock $(1) $(2) on $(notdir $(CHECKS_RUN))"; \
	CLOCK_SCOPE=$(1) CLOCK_CORNER=$(2) CLOCK_PARASITICS=$(checks_parasitics_label) \
	CLOCK_CLOCKS=$(call checks_clocks,$(call checks_clock_levels,$(1))) CLOCK_OUT=$(CHECKS_RUN)/clock/$(1)_$(2) \
	CLOCK_LIBS="$$(call checks_clock_libs,$(1),$(2))" CLOCK_NETLISTS="$(call checks_clock_netlists,$(1))" \
	$(foreach level,$(CHECKS_LEVELS),CLOCK_SPEF_$(level)=$(call checks_spef_file,$(level),$(2))) \
	CLOCK_SDC=$(call checks_clock_sdc,$(1)) \
	timeout 1800 sta -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/clock_report.tcl \
	  >> $(CHECKS_RUN)/clock/$(1)_$(2).log 2>&1 || echo "exit code $$$$?" >> $(CHECKS_RUN)/clock/$(1)_$(2).log
endef
$(foreach scope,cxp_slice cxp_tracker cxp_top flat,$(foreach corner,slow fast, \
  $(eval $(call checks_clock_rule,$(scope),$(corner)))))

clock-report: $(foreach scope,cxp_slice cxp_tracker cxp_top flat, \
                $(foreach corner,slow fast,checks-clock-$(scope)_$(corner)))
	python3 $(CHECKS_ROOT)/scripts/timing_summary.py clock $(CHECKS_RUN)/clock \
	  --pending $(CHECKS_ROOT)/signoff/pending | tee $(CHECKS_RUN)/clock/summary.txt; \
	exit $${PIPESTATUS[0]}

# ===========================================================================
# Targets on the databases of STAGE
# ===========================================================================

checks_flow_setting = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                        DESIGN_CONFIG=$(CHECKS_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(CHECKS_ROOT) \
                        print-$(2) 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

check-targets:
	@mkdir -p $(CHECKS_RUN)
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/check_floorplan.py \
	  --top $(call checks_odb,cxp_top) --slice $(call checks_odb,cxp_slice) \
	  --tracker $(call checks_odb,cxp_tracker) --pending $(CHECKS_ROOT)/signoff/pending --targets \
	  $(foreach level,$(CHECKS_LEVELS),--route-layer $(level)=$(call checks_flow_setting,$(level),MAX_ROUTING_LAYER)) \
	  | tee $(CHECKS_RUN)/targets.txt; \
	status=$${PIPESTATUS[0]}; \
	$(if $(checks_1ghz),for level in cxp_slice cxp_tracker cxp_top; do \
	  $(MAKE) --no-print-directory eco-targets-$$level | tee -a $(CHECKS_RUN)/targets.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done;) \
	exit $$status

# ===========================================================================
# Via enclosure on every cut of each level's final GDS
# ===========================================================================

# The sign-off deck reads some windows of a large die and misses cuts at
# short metal edges, so every cut of each level's final GDS is measured
# against the kit's two-opposite-sides enclosure rules
# (scripts/via_enclosure.py).
checks_gds = $(call checks_results,$(1))/6_final.gds

via-enclosure:
	@mkdir -p $(CHECKS_RUN)/via_enclosure
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  case $$level in \
	    cxp_top) gds='$(call checks_gds,cxp_top)' ;; \
	    cxp_slice) gds='$(call checks_gds,cxp_slice)' ;; \
	    cxp_tracker) gds='$(call checks_gds,cxp_tracker)' ;; \
	  esac; \
	  python3 $(CHECKS_ROOT)/scripts/via_enclosure.py $$gds --top $$level \
	    > $(CHECKS_RUN)/via_enclosure/$$level.txt 2>&1; \
	  code=$$?; \
	  echo "$$level: $$(tail -n 1 $(CHECKS_RUN)/via_enclosure/$$level.txt)"; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# ===========================================================================
# Self test: every check fails on its bad input
# ===========================================================================

checks-self-test:
	python3 $(CHECKS_ROOT)/tests/test_check_floorplan.py
	python3 $(CHECKS_ROOT)/tests/test_timing_checks.py
	python3 $(CHECKS_ROOT)/tests/test_via_enclosure.py
