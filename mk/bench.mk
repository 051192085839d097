# ---------------------------------------------------------------------------
# bench.mk  Top-level testbench runs in Verilator
# ---------------------------------------------------------------------------

BENCH_DIR    := build/tb/verilator
BENCH_RUNS   := workload latency evict_full backpressure double_free victims \
                same_bank reset+link_reset stray forward_all ahb \
                fill_pass+turns_victims+turns_snoops+queues_full+queues_reset
BENCH_PERIOD := 1.0416
BENCH_RTL     = $(shell cat rtl/cxp_slice.f rtl/cxp_tracker.f rtl/cxp_top.f | awk '!seen[$$0]++')
BENCH_FILES  := tb/cxp_tb_pkg.sv tb/cxp_tb.sv

.PHONY: bench bench-build bench-faults model-test cases

bench-build: $(BENCH_DIR)/cxp_tb

$(BENCH_DIR)/cxp_tb: $(BENCH_RTL) $(wildcard sim/*.v) $(BENCH_FILES) rtl/cxp_slice.f rtl/cxp_tracker.f rtl/cxp_top.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module cxp_tb \
	  -Mdir $(BENCH_DIR)/obj -o ../cxp_tb $(BENCH_RTL) sim/*.v $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Every run, as the sign-off bench check runs them; a run passes on its last line
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/cxp_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  [ "$$result" = "BENCH PASS" ] || result="BENCH FAIL"; \
	  printf '%-14s %-11s %6.2f s  %s\n' $$run "$$result" $$seconds \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | grep -v '^FIGURE cycles' | tr '\n' ' ')"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Each bench check fails once on RTL with one fault put in (about 9 minutes at 3 jobs)
bench-faults:
	python3 tests/cases/bench_faults.py --jobs 3

model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/gen_cases.py
