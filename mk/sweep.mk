# ---------------------------------------------------------------------------
# sweep.mk  Reset runs of the testbench from random start states
# ---------------------------------------------------------------------------

# SWEEP is rtl for the bench of mk/bench.mk, or 960 or 1ghz for the final
# netlists of every level of that revision with the cell models of
# mk/verify.mk. The partitions' netlists stand in for their RTL inside the
# top's, so a gate-level run holds no RTL and no RTL assertion.
SWEEP         ?= rtl
SWEEP_DIR      = build/sweep/$(SWEEP)
SWEEP_JOBS    ?= 6
SWEEP_TIMEOUT ?= 60

# A fault that shows in 0.3% of starts is missed by 1000 starts with a
# probability of 0.05, and by the 300 starts of CI when it shows in 1%.
# The faults found on release 1.0.1 showed in 3 to 4% of starts.
SWEEP_STARTS  ?= 1000

# Runs of the bench that reset the proxy at the minimum length of 4 cycles:
#   reset         power-up from the start state, three resets in mid-traffic
#                 with both request ports offered through the reset and in
#                 the first cycle after it, AHB probes at edges 2 and 3 and
#                 in the first cycles out of reset, and a link failure that
#                 is recovered by a reset of the proxy and the chiplet together
#   queues_reset  a reset with both queues of one slice full and its
#                 forwarded snoops held for want of transmit credits
SWEEP_RUNS    := reset queues_reset

# ===========================================================================
# Gate-level bench
# ===========================================================================

SWEEP_NETLISTS  = $(foreach level,$(VERIFY_LEVELS),$(NETLIST_DIR)/$(level).v)
SWEEP_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  -j $(SWEEP_JOBS) --top-module cxp_tb

# The netlist and model variables come from mk/verify.mk, which is read
# after this file, hence the second expansion of the prerequisites.
.SECONDEXPANSION:
.PHONY: reset-sweep reset-sweep-test
.PRECIOUS: $(SWEEP_DIR)/cell_stubs.v $(SWEEP_DIR)/cxp_tb

$(SWEEP_DIR)/cell_stubs.v: $$(SWEEP_NETLISTS) $$(CELL_MODELS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py stubs $(foreach file,$(SWEEP_NETLISTS),--netlist $(file)) \
	  $(foreach file,$(CELL_MODELS) $(SIM_MODELS),--models $(file)) --out $@

# Verilator leaves an unchanged model with its old date, hence the touch
$(SWEEP_DIR)/cxp_tb: $(SWEEP_DIR)/cell_stubs.v $$(SIM_MODELS) $$(BENCH_FILES)
	$(SWEEP_VERILATOR) -Mdir $(@D)/obj -o ../cxp_tb $(CELL_MODELS) $(SIM_MODELS) $< \
	  $(SWEEP_NETLISTS) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	@touch $@

# ===========================================================================
# Sweep
# ===========================================================================

sweep_binary = $(if $(filter rtl,$(SWEEP)),$(BENCH_DIR)/cxp_tb,$(SWEEP_DIR)/cxp_tb)
sweep_build  = $(if $(filter rtl,$(SWEEP)),bench-build,$(SWEEP_DIR)/cxp_tb REVISION=$(SWEEP) STAGE=6_final)

# The script runs even when the build fails, so that the summary shows
# every start, and the sweep then fails on the build.
reset-sweep:
	@case "$(SWEEP)" in rtl|960|1ghz) ;; *) echo "RESET-SWEEP FAIL (SWEEP=$(SWEEP), not rtl, 960 or 1ghz)"; exit 1;; esac; \
	start=$$(date +%s); mkdir -p $(SWEEP_DIR); \
	$(MAKE) --no-print-directory $(sweep_build); \
	built=$$?; \
	echo "reset-sweep: $(SWEEP) built in $$(( $$(date +%s) - start )) s"; \
	python3 scripts/reset_sweep.py --binary $(sweep_binary) --starts $(SWEEP_STARTS) \
	  $(foreach run,$(SWEEP_RUNS),--run $(run)) --period $(BENCH_PERIOD) --jobs $(SWEEP_JOBS) \
	  --timeout $(SWEEP_TIMEOUT) --out $(SWEEP_DIR)/runs | tee $(SWEEP_DIR)/summary.txt; \
	judged=$${PIPESTATUS[0]}; \
	echo "reset-sweep: $(SWEEP) $$(( $$(date +%s) - start )) s in all"; \
	if [ $$built -ne 0 ]; then echo "RESET-SWEEP FAIL (the bench could not be built)"; exit 1; fi; \
	exit $$judged

# The script must fail on a missing BENCH PASS, a crash and a time-out
reset-sweep-test:
	python3 tests/test_reset_sweep.py
