# release 1.3's core clock of 833 ps against the fabric's 2.5 ns. The benches that fix the
# core period at 909 ps run from copies with the new period
RATIO_PERIOD_PS := 833
RATIO_PERIOD_NS := $(shell $(PYTHON) -c 'print($(RATIO_PERIOD_PS) / 1000)')
RATIO_DIR = $(CHECKS_DIR)/ratio-1.3
RATIO_BENCH_DIR = $(RATIO_DIR)/benches
RATIO_BENCH_SOURCES := eco/tb/bench_common.svh tb/status_powerup_tb.sv tb/reset_x_tb.sv \
  tests/macro_clock/macro_clock_test_mode_tb.sv
RATIO_READY = $(RATIO_BENCH_DIR)/ready

# poppy searches the include paths in the order given and before the including file's own
# folder, so the copy of bench_common.svh is taken ahead of the one in eco/tb. The period
# monitor, bound into the block, fails a run whose core clock is not at the new period
RATIO_SIM_EXTRA = +incdir+$(RATIO_BENCH_DIR) $(RATIO_BENCH_DIR)/core_period_monitor.sv
# poppy builds on every core unless capped, and the last --threads counts, so a run here
# takes two threads to build and two to simulate
RATIO_SIM_RUN = $(SIM_RUN) --threads 2 --build-threads 2 $(RATIO_SIM_EXTRA)

$(RATIO_READY): scripts/bench_period.py $(RATIO_BENCH_SOURCES)
	rm -rf $(RATIO_BENCH_DIR)
	$(PYTHON) scripts/bench_period.py --period-ps $(RATIO_PERIOD_PS) --output $(RATIO_BENCH_DIR) $(RATIO_BENCH_SOURCES)
	touch $@

# cases
# The release 1.1 cases keep their meaning at 833 ps where they are set in ps against the
# fabric or in core cycles, with the exceptions below, to which a case is added.
# The status case c0,001,850,3,-4000 releases the core at 3.8 ns, which core edge 4
# samples at 909 ps but edge 5 at 833 ps, so its core reset is no longer the shortest and
# release 1.0 passes it. -4250 puts the release ahead of edge 4 again.
# The overlap cases 0,2800,2300,10000 and 7100,10000,0,7600 hold core_rst_n low for 3.1
# and 3.2 core cycles of 909 ps. 0,2570,2070,10000 and 7100,9760,0,7600 do so in cycles of
# 833 ps, with the same 0.5 ns overlap.
# The overlap case with three core resets alone two core cycles apart makes mutant P4 lose
# a stripe end at 909 ps but not at 833 ps, where one cycle apart does.
RATIO_START_CASES ?= $(ECO_START_CASES)
RATIO_STATUS_CASES ?= $(ECO_STATUS_CASES) c0,001,850,3,-4250
RATIO_OVERLAP_CASES ?= $(ECO_OVERLAP_CASES) 0,2570,2070,10000,0,20,0,300 7100,9760,0,7600,1,20,0,1600 \
  0,9000,1000,9000,3,1,0,300
RATIO_STATUS_POWERUP_CASES ?= $(STATUS_POWERUP_CASES)
RATIO_BENCH_TESTS := backpressure commits core_reset early_stream fabric_reset framing gaps one_row random \
  saturate wide workload
RATIO_BENCH_NETLIST ?= $(FINAL_NETLIST)

RATIO_SETTINGS = RATIO_BENCH_DIR=$(RATIO_BENCH_DIR) SIM_RUN='$(RATIO_SIM_RUN)' RATIO_SIM_RUN='$(RATIO_SIM_RUN)' \
  ECO_START_CASES='$(RATIO_START_CASES)' ECO_STATUS_CASES='$(RATIO_STATUS_CASES)' \
  ECO_OVERLAP_CASES='$(RATIO_OVERLAP_CASES)' RATIO_STATUS_POWERUP_CASES='$(RATIO_STATUS_POWERUP_CASES)'

RATIO_RTL_CHECKS := eco-check-start-powerup eco-check-status-powerup eco-check-reset-overlap \
  eco-check-verdict-core-reset eco-check-queued-end ratio-status-powerup ratio-bench-crossings ratio-reset-x-rtl \
  ratio-macro-clock ratio-macro-clock-test-mode
RATIO_NETLIST_CHECKS := eco-check-start-powerup-netlist eco-check-status-powerup-netlist \
  eco-check-reset-overlap-netlist ratio-bench-crossings-netlist ratio-reset-x-netlist ratio-macro-clock-netlist \
  ratio-macro-clock-test-mode-netlist

# every check runs as make checks runs them, and then each log must show the monitor's
# period
# $(1) checks, $(2) folder, $(3) more settings, $(4) name
define ratio-checks
	@rm -rf $(2)
	@mkdir -p $(2)
	$(call run-checks,$(1),-o $(ECO_RTL_READY) -o $(PLATFORM_READY) -o $(RATIO_READY) CHECKS_DIR=$(2) \
	  $(RATIO_SETTINGS) $(3))
	@logs=$$(find $(2) -name '*.log' | wc -l); \
	unmonitored=$$(find $(2) -name '*.log' | xargs -r grep -L '^CORE-PERIOD: $(RATIO_PERIOD_PS).0 ps over' | wc -l); \
	echo "core period $(RATIO_PERIOD_PS).0 ps in $$((logs - unmonitored)) of $$logs logs"; \
	if [ $$logs -eq 0 ] || [ $$unmonitored -ne 0 ]; then echo "$(strip $(4)): FAIL: core-period"; exit 1; fi; \
	echo "$(strip $(4)): PASS, $(words $(1)) checks, $$logs runs at $(RATIO_PERIOD_PS) ps against 2500 ps"
endef

.PHONY: check-ratio-1.3 check-ratio-1.3-netlist check-ratio-1.3-mutants check-ratio-1.3-macro-clock-mutants \
  ratio-status-powerup ratio-bench-crossings \
  ratio-bench-crossings-netlist ratio-reset-x-rtl ratio-reset-x-netlist ratio-macro-clock ratio-macro-clock-netlist \
  ratio-macro-clock-test-mode ratio-macro-clock-test-mode-netlist

check-ratio-1.3: $(ECO_RTL_READY) $(PLATFORM_READY) $(RATIO_READY)
	$(call ratio-checks,$(RATIO_RTL_CHECKS),$(RATIO_DIR)/rtl,,RATIO-1.3)

# the netlist is named on the command line and never built here
check-ratio-1.3-netlist: $(PLATFORM_READY) $(RATIO_READY)
	@test -f "$(FINAL_NETLIST)" || { echo "RATIO-1.3-NETLIST: FAIL, $(FINAL_NETLIST) is missing"; exit 1; }
	$(call ratio-checks,$(RATIO_NETLIST_CHECKS),$(RATIO_DIR)/netlist,ECO_START_NETLIST=$(FINAL_NETLIST) \
	  ECO_STATUS_NETLIST=$(FINAL_NETLIST) ECO_OVERLAP_NETLIST=$(FINAL_NETLIST) RATIO_BENCH_NETLIST=$(FINAL_NETLIST) \
	  RESET_X_NETLIST=$(FINAL_NETLIST) MACRO_CLOCK_NETLIST=$(FINAL_NETLIST),\
	  RATIO-1.3-NETLIST)

# the patch's mutants against the five benches at the new period, two simulations at a
# time of two threads each
check-ratio-1.3-mutants: $(ECO_RTL_READY) $(PLATFORM_READY) $(RATIO_READY)
	$(MAKE) --no-print-directory -o $(ECO_RTL_READY) -o $(PLATFORM_READY) eco-mutants ECO_MUTANT_JOBS=2 \
	  ECO_MUTANT_DIR=$(RATIO_DIR)/mutants ECO_MUTANT_SIM_RUN='$(ECO_MUTANT_SIM_RUN) $(RATIO_SIM_EXTRA)' \
	  ECO_START_CASES='$(RATIO_START_CASES)' ECO_STATUS_CASES='$(RATIO_STATUS_CASES)' \
	  ECO_OVERLAP_CASES='$(RATIO_OVERLAP_CASES)'

# the gating mutants against the macro clock workload run and test-mode bench at the new
# period, from the copies. Every log that reached its summary must show the monitor's period
RATIO_MACRO_CLOCK_MUTANT_DIR = $(RATIO_DIR)/macro_clock_mutants

check-ratio-1.3-macro-clock-mutants: $(PLATFORM_READY) $(RATIO_READY)
	$(MAKE) --no-print-directory -o $(PLATFORM_READY) check-macro-clock-mutants \
	  MACRO_CLOCK_MUTANT_DIR=$(RATIO_MACRO_CLOCK_MUTANT_DIR) MACRO_CLOCK_TEST_TB=$(RATIO_TEST_MODE_TB) \
	  MACRO_CLOCK_MUTANT_SIM_RUN='$(MACRO_CLOCK_MUTANT_SIM_RUN) $(RATIO_SIM_EXTRA) +period_ns=$(RATIO_PERIOD_NS)'
	@logs=0; unmonitored=0; \
	for log in $$(find $(RATIO_MACRO_CLOCK_MUTANT_DIR) -name '*.log' | sort); do \
	  grep -qE '^MACRO-CLOCK(-TEST)? (PASS|FAIL)$$' $$log || continue; \
	  logs=$$((logs + 1)); \
	  grep -q '^CORE-PERIOD: $(RATIO_PERIOD_PS).0 ps over' $$log || { unmonitored=$$((unmonitored + 1)); \
	    echo "no core period of $(RATIO_PERIOD_PS) ps in $$log"; }; \
	done; \
	echo "core period $(RATIO_PERIOD_PS).0 ps in $$((logs - unmonitored)) of $$logs logs with a summary"; \
	if [ $$logs -eq 0 ] || [ $$unmonitored -ne 0 ]; then echo "RATIO-1.3-MACRO-CLOCK-MUTANTS: FAIL: core-period"; exit 1; fi; \
	echo "RATIO-1.3-MACRO-CLOCK-MUTANTS: PASS, $$logs runs with a summary at $(RATIO_PERIOD_PS) ps"

# the release 1.0 power-up check of the status registers, from its copy
ratio-status-powerup: $(PLATFORM_READY) $(RATIO_READY)
	@mkdir -p $(CHECKS_DIR)/status_powerup
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-POWERUP: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@failed=0; count=0; \
	for case in $(RATIO_STATUS_POWERUP_CASES); do \
	  count=$$((count + 1)); \
	  set -- $$(echo $$case | tr , ' '); \
	  if [ $$# -ne 4 ]; then echo "STATUS-POWERUP: case $$case is not four fields"; failed=$$((failed + 1)); continue; fi; \
	  log=$(CHECKS_DIR)/status_powerup/status_powerup_$$(echo $$case | tr , _).log; \
	  $(RATIO_SIM_RUN) --top status_powerup_tb $(RESET_X_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	    $(RATIO_BENCH_DIR)/status_powerup_tb.sv +fabric_reset_cycles=$(STATUS_POWERUP_CYCLES) +power_up_state=$$1 \
	    +early_ends=$$2 +core_start_ps=$$3 +core_reset_cycles=$$4 > $$log 2>&1; \
	  $(call eco-case-verdict,$$log,STATUS-POWERUP,$$case); \
	done; \
	$(call eco-summary,STATUS-POWERUP)

# the main bench's crossing runs, which take the period as a plusarg
# $(1) the design's files and options, $(2) log folder, $(3) tests
define ratio-bench-runs
	@mkdir -p $(2)
	@failed=0; count=0; \
	for test in $(3); do \
	  count=$$((count + 1)); \
	  log=$(2)/bench_$$test.log; \
	  $(RATIO_SIM_RUN) --top dpm_scorer_tb $(1) tb/dpm_scorer_tb.sv +test=$$test +period_ns=$(RATIO_PERIOD_NS) \
	    > $$log 2>&1; \
	  $(call eco-case-verdict,$$log,BENCH,$$test); \
	done; \
	$(call eco-summary,BENCH)
endef

ratio-bench-crossings: $(PLATFORM_READY) $(RATIO_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "BENCH: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(call ratio-bench-runs,$(RTL_FILES) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL),$(CHECKS_DIR)/bench,\
	  $(RATIO_BENCH_TESTS))

# the netlist runs from random register contents, as the macro clock runs do
ratio-bench-crossings-netlist: $(PLATFORM_READY) $(RATIO_READY)
	@test -f "$(RATIO_BENCH_NETLIST)" || { echo "BENCH: FAIL, $(RATIO_BENCH_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "BENCH: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/bench_netlist
	$(TO_KIT_NAMES) $(RATIO_BENCH_NETLIST) > $(CHECKS_DIR)/bench_netlist/netlist.v
	$(call ratio-bench-runs,$(MACRO_CLOCK_NETLIST_START) $(CHECKS_DIR)/bench_netlist/netlist.v tb/fakeram_256x128.sv \
	  $(KIT_MODELS),$(CHECKS_DIR)/bench_netlist,$(RATIO_BENCH_TESTS))

# the macro clock checks themselves, the workload run with the period as a plusarg and
# the test-mode bench from its copy
RATIO_MACRO_CLOCK_RUN = $(MAKE) --no-print-directory -o $(PLATFORM_READY)
RATIO_WORKLOAD_SETTINGS = SIM_RUN='$(RATIO_SIM_RUN) +period_ns=$(RATIO_PERIOD_NS)'
RATIO_TEST_MODE_TB = $(RATIO_BENCH_DIR)/macro_clock_test_mode_tb.sv
RATIO_TEST_MODE_SETTINGS = SIM_RUN='$(RATIO_SIM_RUN)' MACRO_CLOCK_TEST_TB=$(RATIO_TEST_MODE_TB)

ratio-macro-clock: $(PLATFORM_READY) $(RATIO_READY)
	$(RATIO_MACRO_CLOCK_RUN) check-macro-clock $(RATIO_WORKLOAD_SETTINGS)

ratio-macro-clock-test-mode: $(PLATFORM_READY) $(RATIO_READY)
	$(RATIO_MACRO_CLOCK_RUN) check-macro-clock-test-mode $(RATIO_TEST_MODE_SETTINGS)

# -o keeps the named netlist from being built again
ratio-macro-clock-netlist: $(PLATFORM_READY) $(RATIO_READY)
	@test -f "$(MACRO_CLOCK_NETLIST)" || { echo "MACRO-CLOCK: FAIL, $(MACRO_CLOCK_NETLIST) is missing"; exit 1; }
	$(RATIO_MACRO_CLOCK_RUN) -o $(MACRO_CLOCK_NETLIST) check-macro-clock-netlist $(RATIO_WORKLOAD_SETTINGS)

ratio-macro-clock-test-mode-netlist: $(PLATFORM_READY) $(RATIO_READY)
	@test -f "$(MACRO_CLOCK_NETLIST)" || { echo "MACRO-CLOCK-TEST: FAIL, $(MACRO_CLOCK_NETLIST) is missing"; exit 1; }
	$(RATIO_MACRO_CLOCK_RUN) -o $(MACRO_CLOCK_NETLIST) check-macro-clock-test-mode-netlist $(RATIO_TEST_MODE_SETTINGS)

ratio-reset-x-rtl: $(PLATFORM_READY) $(RATIO_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-X: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(RATIO_SIM_RUN) --top reset_x_tb $(RESET_X_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	  $(RATIO_BENCH_DIR)/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_rtl.log 2>&1; \
	$(call sim-verdict,$(CHECKS_DIR)/reset_x_rtl.log,RESET-X)

ratio-reset-x-netlist: $(PLATFORM_READY) $(RATIO_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -f "$(RESET_X_NETLIST)" || { echo "RESET-X: FAIL, $(RESET_X_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-X: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(TO_KIT_NAMES) $(RESET_X_NETLIST) > $(CHECKS_DIR)/reset_x_netlist.v
	$(RATIO_SIM_RUN) --top reset_x_tb $(CHECKS_DIR)/reset_x_netlist.v tb/fakeram_256x128.sv $(KIT_MODELS) \
	  $(RATIO_BENCH_DIR)/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_netlist.log 2>&1; \
	$(call sim-verdict,$(CHECKS_DIR)/reset_x_netlist.log,RESET-X)

# the release run takes both, and the mutants of the patch and of the gating at the new period
RELEASE_CHECKS += check-ratio-1.3 check-ratio-1.3-netlist check-ratio-1.3-mutants check-ratio-1.3-macro-clock-mutants
