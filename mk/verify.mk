# ---------------------------------------------------------------------------
# verify.mk  Scan shift and four-state reset simulations
# ---------------------------------------------------------------------------

.SECONDEXPANSION:

VERIFY_DIR    := build/verify
VERIFY_LEVELS := cxp_slice cxp_tracker cxp_top
VERIFY_JOBS   := 2
STAGE         ?= 6_final

# Revision under check: 960 reads the flow's databases at STAGE, 1ghz the
# final databases of the ECO rounds (mk/eco.mk, mk/eco_top.mk)
REVISION      ?= 960
VERIFY_TAG     = $(STAGE)$(if $(filter 1ghz,$(REVISION)),-1ghz)
eco_final_cxp_slice   := build/eco/cxp_slice/final
eco_final_cxp_tracker := build/eco/cxp_tracker/final
eco_final_cxp_top     := build/eco/cxp_top_1ghz/final

# ===========================================================================
# Gate-level netlists and cell models
# ===========================================================================

NETLIST_DIR  = $(VERIFY_DIR)/netlist/$(VERIFY_TAG)
level_db     = $(if $(filter 1ghz,$(REVISION)),$(eco_final_$(1))/6_final.odb,build/flow/$(1)/results/asap7/$(1)/base/$(STAGE).odb)

# A missing database fails here rather than in make's own lookup, so that
# the summary names it.
$(NETLIST_DIR)/%.v: $$(wildcard $$(call level_db,$$*)) scripts/write_netlist.tcl
	@test -f $(call level_db,$*) || { echo "FAIL: $(call level_db,$*) is missing"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$(call level_db,$*) NETLIST_OUT=$@.part \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	mv $@.part $@

# Functional cell models from the typical Liberty of every Vt. read_liberty
# leaves out the clock gate, whose model is in sim/.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(foreach group,AO INVBUF OA SIMPLE, \
                     $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CELL_MODELS   := $(VERIFY_DIR)/cells/asap7_cells.v
# One model for each Vt of the clock gate: the closing stages may take a
# clock gate to SLVT (eco/common/setup_swaps.tcl)
ICG_MODELS    := sim/ICGx1_ASAP7_75t_R.v sim/ICGx1_ASAP7_75t_SL.v sim/ICGx1_ASAP7_75t_L.v
SIM_MODELS    := $(ICG_MODELS) sim/fakeram_256x128.v sim/fakeregfile_128x64.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(ASAP7_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part" \
	  > $(@D)/yosys.log 2>&1 || { tail -5 $(@D)/yosys.log; exit 1; }
	mv $@.part $@

# ===========================================================================
# Scan shift simulation
# ===========================================================================

SCAN_DIR            = $(VERIFY_DIR)/scan/$(VERIFY_TAG)
SCAN_NETLISTS_cxp_slice   = cxp_slice
SCAN_NETLISTS_cxp_tracker = cxp_tracker
SCAN_NETLISTS_cxp_top     = cxp_top cxp_slice cxp_tracker
SCAN_MODELS         = $(CELL_MODELS) $(SIM_MODELS)
SCAN_VERILATOR      = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                      -j $(VERIFY_JOBS) --top-module cxp_scan_tb
SCAN_RUN_ARGS       = +verilator+rand+reset+2 +verilator+seed+1

# scan_netlists DIR LEVEL: netlist files of a level, the level's own first
scan_netlists = $(foreach netlist,$(SCAN_NETLISTS_$(2)),$(1)/$(netlist).v)

.PHONY: scan-sim scan-sim-selftest
.PRECIOUS: $(NETLIST_DIR)/%.v $(SCAN_DIR)/%/chains.json $(SCAN_DIR)/%/scan_sim

$(SCAN_DIR)/%/chains.json: $$(call scan_netlists,$$(NETLIST_DIR),$$*) $(SCAN_MODELS) scripts/scan_chains.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py trace --level $* \
	  $(foreach file,$(call scan_netlists,$(NETLIST_DIR),$*),--netlist $(file)) \
	  $(foreach file,$(SCAN_MODELS),--models $(file)) --out $(@D) > $(@D)/trace.log
	@grep -h "fault\|FAIL\|broken\|forks\|ends at" $(@D)/trace.log || true

# Verilator leaves an unchanged model with its old date, which would make
# the run below look up to date: hence the touch.
$(SCAN_DIR)/%/scan_sim: $(SCAN_DIR)/%/chains.json tb/scan/cxp_scan_tb.sv
	$(SCAN_VERILATOR) -Mdir $(@D)/obj -o ../scan_sim -I$(@D) \
	  $(SCAN_MODELS) $(@D)/cell_stubs.v $(call scan_netlists,$(NETLIST_DIR),$*) \
	  $(@D)/scan_dut.sv tb/scan/cxp_scan_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	@touch $@

$(SCAN_DIR)/%/sim.log: $(SCAN_DIR)/%/scan_sim
	rm -f $@
	$< $(SCAN_RUN_ARGS) > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

scan-sim:
	@start=$$(date +%s); mkdir -p $(SCAN_DIR); \
	$(MAKE) --no-print-directory -s -k $(foreach level,$(VERIFY_LEVELS),$(SCAN_DIR)/$(level)/sim.log); \
	built=$$?; \
	python3 scripts/scan_chains.py report $(foreach level,$(VERIFY_LEVELS),--out $(SCAN_DIR)/$(level)) \
	  | tee $(SCAN_DIR)/summary.txt; \
	judged=$${PIPESTATUS[0]}; \
	echo "scan-sim: stage $(VERIFY_TAG), $$(( $$(date +%s) - start )) s"; \
	if [ $$built -ne 0 ]; then echo "SCAN-SIM FAIL (a step could not run)"; exit 1; fi; \
	exit $$judged

# ---------------------------------------------------------------------------
# Self test: the check must fail on each bad copy of the tracker netlist
# ---------------------------------------------------------------------------

SCAN_SELFTEST_DIR   = $(VERIFY_DIR)/scan-selftest/$(STAGE)
SCAN_SELFTEST_CASES := cut swap clock

.PRECIOUS: $(SCAN_SELFTEST_DIR)/%/netlist/cxp_tracker.v $(SCAN_SELFTEST_DIR)/%/chains.json \
           $(SCAN_SELFTEST_DIR)/%/scan_sim

# The bad copies stand in for the tracker netlist; the chain table of the
# good copy picks the stages to break.
$(SCAN_SELFTEST_DIR)/%/netlist/cxp_tracker.v: $(SCAN_DIR)/cxp_tracker/chains.json scripts/scan_fault.py
	@mkdir -p $(@D)
	python3 scripts/scan_fault.py $* --netlist $(NETLIST_DIR)/cxp_tracker.v \
	  --chains $(SCAN_DIR)/cxp_tracker/chains.json --out $@ > $(@D)/fault.txt
	@cat $(@D)/fault.txt

$(SCAN_SELFTEST_DIR)/%/chains.json: $(SCAN_SELFTEST_DIR)/%/netlist/cxp_tracker.v $(SCAN_MODELS) scripts/scan_chains.py
	rm -f $@
	python3 scripts/scan_chains.py trace --level cxp_tracker --netlist $< \
	  $(foreach file,$(SCAN_MODELS),--models $(file)) --out $(@D) > $(@D)/trace.log

$(SCAN_SELFTEST_DIR)/%/scan_sim: $(SCAN_SELFTEST_DIR)/%/chains.json tb/scan/cxp_scan_tb.sv
	$(SCAN_VERILATOR) -Mdir $(@D)/obj -o ../scan_sim -I$(@D) \
	  $(SCAN_MODELS) $(@D)/cell_stubs.v $(@D)/netlist/cxp_tracker.v \
	  $(@D)/scan_dut.sv tb/scan/cxp_scan_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	@touch $@

$(SCAN_SELFTEST_DIR)/%/sim.log: $(SCAN_SELFTEST_DIR)/%/scan_sim
	rm -f $@
	$< $(SCAN_RUN_ARGS) > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

# Each case must fail on the chain that it broke: cut on chain 1, swap on
# chain 2, and clock on chain 0 in the simulation itself.
SCAN_SELFTEST_EXPECT_cut   := cxp_tracker +1 .*FAIL \(trace: broken
SCAN_SELFTEST_EXPECT_swap  := cxp_tracker +2 .*FAIL \(trace: ends at scan_out\[3\]
SCAN_SELFTEST_EXPECT_clock := cxp_tracker +0 .*FAIL \([0-9]+ of [0-9]+ bits differ

scan-sim-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR); \
	$(MAKE) --no-print-directory -k $(SCAN_DIR)/cxp_tracker/sim.log \
	  $(foreach case,$(SCAN_SELFTEST_CASES),$(SCAN_SELFTEST_DIR)/$(case)/sim.log) || true; \
	failed=0; \
	python3 scripts/scan_chains.py report --out $(SCAN_DIR)/cxp_tracker > $(SCAN_SELFTEST_DIR)/good.txt \
	  && printf "%-14s check passes, as it must\n" good \
	  || { printf "%-14s check FAILS, so the self test proves nothing\n" good; failed=1; }; \
	$(foreach case,$(SCAN_SELFTEST_CASES), \
	  if python3 scripts/scan_chains.py report --out $(SCAN_SELFTEST_DIR)/$(case) > $(SCAN_SELFTEST_DIR)/$(case)/report.txt; then \
	    printf "%-14s check passes on the bad copy\n" $(case); failed=1; \
	  elif grep -Eq '$(SCAN_SELFTEST_EXPECT_$(case))' $(SCAN_SELFTEST_DIR)/$(case)/report.txt; then \
	    printf "%-14s check fails as expected: %s\n" $(case) "$$(grep -E '$(SCAN_SELFTEST_EXPECT_$(case))' $(SCAN_SELFTEST_DIR)/$(case)/report.txt | head -1)"; \
	  else \
	    printf "%-14s check fails, but not on the broken chain\n" $(case); \
	    grep FAIL $(SCAN_SELFTEST_DIR)/$(case)/report.txt | head -5; failed=1; \
	  fi;) \
	if [ $$failed -eq 0 ]; then echo "SCAN-SIM SELFTEST PASS"; else echo "SCAN-SIM SELFTEST FAIL"; exit 1; fi

# ===========================================================================
# Four-state reset simulation
# ===========================================================================

# Icarus runs the whole proxy, partitions inside, three times: on the RTL as
# written, on the Yosys read_slang elaboration of the same files written back
# as Verilog, and on the STAGE netlists of every level with the cell models.
# The elaboration turns every if into a multiplexer, so an unknown select
# spreads instead of taking the else branch as the RTL does. It also keeps
# Icarus running should a construct of the RTL crash it.
XCHECK_DIR     = $(VERIFY_DIR)/xcheck
XCHECK_RTL    := $(shell cat rtl/cxp_slice.f rtl/cxp_tracker.f rtl/cxp_top.f | awk '!seen[$$0]++')
XCHECK_TB     := tb/xcheck/cxp_xcheck_tb.sv
XCHECK_RUNS    = rtl elab gates-$(VERIFY_TAG)
XCHECK_CASE_RUNS := rtl elab
XCHECK_MODELS := sim/fakeram_256x128.v sim/fakeregfile_128x64.v $(ICG_MODELS)
XCHECK_IVERILOG = iverilog -g2012 -s cxp_xcheck_tb

# Sources of a case: the RTL itself, or a copy with one reset removed
xcheck_source = $(if $(filter main,$(1)),rtl,$(XCHECK_DIR)/$(1)/src)
xcheck_files  = $(patsubst rtl/%,$(call xcheck_source,$(1))/%,$(XCHECK_RTL))

.PHONY: xcheck xcheck-selftest
.PRECIOUS: $(XCHECK_DIR)/%.vvp $(XCHECK_DIR)/%/elab.v $(XCHECK_DIR)/%.sv

$(XCHECK_DIR)/%/rtl.vvp: $$(call xcheck_files,$$*) $(XCHECK_TB) $(XCHECK_MODELS)
	@mkdir -p $(@D)
	$(XCHECK_IVERILOG) -o $@ $(XCHECK_TB) $(call xcheck_files,$*) $(XCHECK_MODELS) > $(@D)/rtl.build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/rtl.build.log | tail -5; exit 1; }

$(XCHECK_DIR)/%/elab.v: $$(call xcheck_files,$$*)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/elab.yosys.log -p "read_verilog -lib $(XCHECK_MODELS); \
	  read_slang $(call xcheck_files,$*) --top cxp_top --keep-hierarchy --ignore-assertions; \
	  hierarchy -top cxp_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $@.part" > /dev/null \
	  || { tail -5 $(@D)/elab.yosys.log; exit 1; }
	mv $@.part $@

$(XCHECK_DIR)/%/elab.vvp: $(XCHECK_DIR)/%/elab.v $(XCHECK_TB) $(XCHECK_MODELS)
	$(XCHECK_IVERILOG) -o $@ $(XCHECK_TB) $< $(XCHECK_MODELS) > $(@D)/elab.build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/elab.build.log | tail -5; exit 1; }

XCHECK_NETLISTS = $(foreach level,$(VERIFY_LEVELS),$(NETLIST_DIR)/$(level).v)

$(XCHECK_DIR)/main/gates-$(VERIFY_TAG).stubs.v: $(XCHECK_NETLISTS) $(CELL_MODELS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py stubs $(foreach file,$(XCHECK_NETLISTS),--netlist $(file)) \
	  $(foreach file,$(CELL_MODELS) $(XCHECK_MODELS),--models $(file)) --out $@

$(XCHECK_DIR)/main/gates-$(VERIFY_TAG).vvp: $(XCHECK_DIR)/main/gates-$(VERIFY_TAG).stubs.v $(XCHECK_TB) $(XCHECK_MODELS)
	$(XCHECK_IVERILOG) -o $@ $(XCHECK_TB) $(XCHECK_NETLISTS) $(CELL_MODELS) $< $(XCHECK_MODELS) \
	  > $(@D)/gates-$(VERIFY_TAG).build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/gates-$(VERIFY_TAG).build.log | tail -5; exit 1; }

$(XCHECK_DIR)/%.log: $(XCHECK_DIR)/%.vvp
	rm -f $@
	timeout 300 vvp -n $< > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

# xcheck_judge LOG: PASS only on a finished run without an unknown or an
# RTL assertion
xcheck_judge = { test -f $(1) && tail -n 3 $(1) | grep -q '^XCHECK PASS' \
                 && ! grep -q '^XCHECK FAIL\|^ERROR' $(1); }

xcheck:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s -k $(foreach run,$(XCHECK_RUNS),$(XCHECK_DIR)/main/$(run).log); \
	built=$$?; failed=0; \
	printf "%-14s %-6s %s\n" Run Result Detail; \
	for run in $(XCHECK_RUNS); do \
	  log=$(XCHECK_DIR)/main/$$run.log; \
	  if $(call xcheck_judge,$$log); then result=PASS; else result=FAIL; failed=1; fi; \
	  printf "%-14s %-6s %s\n" $$run $$result \
	    "$$(test -f $$log && grep -h '^XCHECK FAIL\|^XCHECK [0-9]' $$log | head -3 | tr '\n' ' ' || echo 'did not run')"; \
	done; \
	echo "xcheck: $$(( $$(date +%s) - start )) s"; \
	if [ $$built -ne 0 ] || [ $$failed -ne 0 ]; then echo "XCHECK FAIL"; exit 1; fi; \
	echo "XCHECK PASS"

# ---------------------------------------------------------------------------
# Self test: a reset taken off one control register must show as unknown
# ---------------------------------------------------------------------------

XCHECK_SELFTEST_CASES := slice_ready proxy_up
XCHECK_FAULT_slice_ready  := --file rtl/cxp_slice.sv --register ready_q
XCHECK_EXPECT_slice_ready := FAIL u_slice[0-3].ready unknown
XCHECK_FAULT_proxy_up     := --file rtl/cxp_tracker_link_state.sv --register lnk_proxy_up
XCHECK_EXPECT_proxy_up    := FAIL lnk_proxy_up unknown

$(XCHECK_DIR)/%/src/cxp_top.sv: scripts/reset_fault.py $(XCHECK_RTL)
	rm -rf $(@D)
	@mkdir -p $(@D)
	python3 scripts/reset_fault.py $(XCHECK_FAULT_$*) --out $(@D) > $(XCHECK_DIR)/$*/fault.txt
	@cat $(XCHECK_DIR)/$*/fault.txt

# Every file of a copy comes with its cxp_top.sv
$(XCHECK_DIR)/%.sv: $$(dir $$@)cxp_top.sv
	@test -f $@

xcheck-selftest:
	@$(MAKE) --no-print-directory -k $(foreach run,$(XCHECK_CASE_RUNS),$(XCHECK_DIR)/main/$(run).log) \
	  > /dev/null 2>&1; \
	$(MAKE) --no-print-directory -k \
	  $(foreach case,$(XCHECK_SELFTEST_CASES),$(foreach run,$(XCHECK_CASE_RUNS),$(XCHECK_DIR)/$(case)/$(run).log)) \
	  > $(XCHECK_DIR)/selftest.log 2>&1; \
	failed=0; \
	for run in $(XCHECK_CASE_RUNS); do \
	  if $(call xcheck_judge,$(XCHECK_DIR)/main/$$run.log); then \
	    printf "%-12s %-5s check passes, as it must\n" good $$run; \
	  else \
	    printf "%-12s %-5s check FAILS, so the self test proves nothing\n" good $$run; failed=1; \
	  fi; \
	done; \
	$(foreach case,$(XCHECK_SELFTEST_CASES), \
	  for run in $(XCHECK_CASE_RUNS); do \
	    log=$(XCHECK_DIR)/$(case)/$$run.log; \
	    if [ ! -f $$log ]; then \
	      printf "%-12s %-5s did not run\n" $(case) $$run; failed=1; \
	    elif $(call xcheck_judge,$$log); then \
	      printf "%-12s %-5s check passes on the bad copy\n" $(case) $$run; failed=1; \
	    elif grep -Eq '$(XCHECK_EXPECT_$(case))' $$log; then \
	      printf "%-12s %-5s check fails as expected: %s\n" $(case) $$run "$$(grep -E '$(XCHECK_EXPECT_$(case))' $$log | head -1)"; \
	    else \
	      printf "%-12s %-5s check fails, but not on the broken register\n" $(case) $$run; failed=1; \
	    fi; \
	  done;) \
	if [ $$failed -eq 0 ]; then echo "XCHECK SELFTEST PASS"; else echo "XCHECK SELFTEST FAIL"; exit 1; fi
