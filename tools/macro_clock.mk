MACRO_CLOCK_RTL ?= $(RTL_FILES)
MACRO_CLOCK_NETLIST ?= $(FINAL_NETLIST)
# edges a macro may take beyond its accesses over the workload
MACRO_CLOCK_MARGIN ?= 0
# a netlist runs the workload from random register contents, because from X the bench
# fails its first register reads on a synthesized netlist of release 1.1. the test-mode
# bench does too, because in shift the chains carry the unknown contents of registers
# without reset into the chip enables, which the monitor counts. the start from X is the
# subject of the reset tests
MACRO_CLOCK_NETLIST_START ?= -initreg random:1

MACRO_CLOCK_DIR = $(CHECKS_DIR)/macro_clock
MACRO_CLOCK_MONITOR := tests/macro_clock/macro_clock_monitor.sv
MACRO_CLOCK_TEST_TB := tests/macro_clock/macro_clock_test_mode_tb.sv

# a workload run passes on exit 0 with both the bench's pass line and the monitor's, a
# test-mode run with its own. a crash, a time-out or a missing line fails
# $(1) log, $(2) pass word, $(3) the bench's own pass line, if any
define macro-clock-verdict
	status=$$?; grep -E '^(MACRO-CLOCK|BENCH|FAIL at)' $(1) | head -60; \
	grep -c '^ERROR' $(1) | sed 's/^/errors in the log: /'; \
	if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1) $(if $(3),|| ! grep -qx '$(3)' $(1)); then \
	  echo "$(2): FAIL, exit $$status, see $(1)"; exit 1; fi; \
	echo "$(2): PASS"
endef

.PHONY: check-macro-clock check-macro-clock-netlist check-macro-clock-test-mode check-macro-clock-test-mode-netlist

check-macro-clock: $(PLATFORM_READY)
	@mkdir -p $(MACRO_CLOCK_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "MACRO-CLOCK: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(SIM_RUN) --top dpm_scorer_tb $(MACRO_CLOCK_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) tb/dpm_scorer_tb.sv \
	  $(MACRO_CLOCK_MONITOR) +test=workload +macro_clock_margin=$(MACRO_CLOCK_MARGIN) \
	  > $(MACRO_CLOCK_DIR)/workload_rtl.log 2>&1; \
	$(call macro-clock-verdict,$(MACRO_CLOCK_DIR)/workload_rtl.log,MACRO-CLOCK,BENCH PASS)

check-macro-clock-netlist: $(MACRO_CLOCK_NETLIST) $(PLATFORM_READY)
	@mkdir -p $(MACRO_CLOCK_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "MACRO-CLOCK: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(TO_KIT_NAMES) $(MACRO_CLOCK_NETLIST) > $(MACRO_CLOCK_DIR)/netlist.v
	$(SIM_RUN) $(MACRO_CLOCK_NETLIST_START) --top dpm_scorer_tb $(MACRO_CLOCK_DIR)/netlist.v tb/fakeram_256x128.sv $(KIT_MODELS) tb/dpm_scorer_tb.sv \
	  $(MACRO_CLOCK_MONITOR) +test=workload +macro_clock_margin=$(MACRO_CLOCK_MARGIN) \
	  > $(MACRO_CLOCK_DIR)/workload_netlist.log 2>&1; \
	$(call macro-clock-verdict,$(MACRO_CLOCK_DIR)/workload_netlist.log,MACRO-CLOCK,BENCH PASS)

check-macro-clock-test-mode: $(PLATFORM_READY)
	@mkdir -p $(MACRO_CLOCK_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "MACRO-CLOCK-TEST: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(SIM_RUN) --top macro_clock_test_mode_tb $(MACRO_CLOCK_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	  $(MACRO_CLOCK_MONITOR) $(MACRO_CLOCK_TEST_TB) > $(MACRO_CLOCK_DIR)/test_mode_rtl.log 2>&1; \
	$(call macro-clock-verdict,$(MACRO_CLOCK_DIR)/test_mode_rtl.log,MACRO-CLOCK-TEST)

check-macro-clock-test-mode-netlist: $(MACRO_CLOCK_NETLIST) $(PLATFORM_READY)
	@mkdir -p $(MACRO_CLOCK_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "MACRO-CLOCK-TEST: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(TO_KIT_NAMES) $(MACRO_CLOCK_NETLIST) > $(MACRO_CLOCK_DIR)/test_mode_netlist.v
	$(SIM_RUN) $(MACRO_CLOCK_NETLIST_START) --top macro_clock_test_mode_tb $(MACRO_CLOCK_DIR)/test_mode_netlist.v \
	  tb/fakeram_256x128.sv $(KIT_MODELS) \
	  $(MACRO_CLOCK_MONITOR) $(MACRO_CLOCK_TEST_TB) > $(MACRO_CLOCK_DIR)/test_mode_netlist.log 2>&1; \
	$(call macro-clock-verdict,$(MACRO_CLOCK_DIR)/test_mode_netlist.log,MACRO-CLOCK-TEST)

# mutants of the gating, each run against the workload and test-mode checks from a copy
# of its own. both checks run for every mutant, so that the table shows each that catches it
MACRO_CLOCK_MUTANTS := tests/macro_clock/mutants.txt
MACRO_CLOCK_MUTANT_DIR = $(CHECKS_DIR)/macro_clock_mutants
MACRO_CLOCK_MUTANT_TESTS := macro-clock macro-clock-test-mode
MACRO_CLOCK_MUTANT_TIMEOUT := 120

# each run takes one thread to build and one to simulate, so four runs at a time keep
# to eight threads
MACRO_CLOCK_MUTANT_JOBS := 4
MACRO_CLOCK_MUTANT_SIM_RUN = timeout $(MACRO_CLOCK_MUTANT_TIMEOUT) $(SIM) sim --threads 1 --build-threads 1 --seed 1 -nospecify
MACRO_CLOCK_MUTANT_FOLDER = $(MACRO_CLOCK_MUTANT_DIR)/$(MACRO_CLOCK_MUTANT)
MACRO_CLOCK_MUTANT_RTL = $(patsubst $(SOURCE_RTL)/%,$(MACRO_CLOCK_MUTANT_FOLDER)/rtl/%,$(RTL_FILES))

# a failing run counts as a catch only with a fail line of the bench, the monitor or the
# test-mode bench in a log that reached its summary. errors of the design's own assertions
# alone are told apart, and a time-out, another exit code, a compile error or a missing
# summary leave the test without a verdict
# $(1) test
define macro-clock-mutant-verdict
	out=$(MACRO_CLOCK_MUTANT_FOLDER)/$(1).out; \
	verdict=$$(grep -E '^MACRO-CLOCK(-TEST)?: (PASS|FAIL)' $$out | tail -1); \
	log=$$(echo "$$verdict" | sed -n 's/^.* FAIL, exit [01], see //p'); \
	case "$$verdict" in \
	  *': PASS') result=pass; runs=0/1 ;; \
	  *) result=none; runs=1/1 ;; \
	esac; \
	if [ -n "$$log" ] && grep -qE '^MACRO-CLOCK(-TEST)? (PASS|FAIL)$$' $$log; then \
	  if grep -qE '^(BENCH FAIL|MACRO-CLOCK FAIL|MACRO-CLOCK-TEST FAIL)' $$log; then result=fail; \
	  elif grep -q '^ERROR: ' $$log && ! grep '^ERROR: ' $$log | grep -qv '\[ProcAssertFail\]'; then result=assertion; fi; \
	fi; \
	echo "$(1) $$result $$runs" >> $(MACRO_CLOCK_MUTANT_FOLDER)/results.txt
endef

.PHONY: check-macro-clock-mutants macro-clock-mutant-run

macro-clock-mutant-run:
	@test -n "$(MACRO_CLOCK_MUTANT)" || { echo "macro-clock-mutant-run: no mutant, set MACRO_CLOCK_MUTANT"; exit 1; }
	@rm -rf $(MACRO_CLOCK_MUTANT_FOLDER)
	@mkdir -p $(MACRO_CLOCK_MUTANT_FOLDER)
	@if [ "$(MACRO_CLOCK_MUTANT)" = original ]; then cp -r $(SOURCE_RTL) $(MACRO_CLOCK_MUTANT_FOLDER)/rtl; \
	else $(PYTHON) scripts/apply_mutant.py apply $(MACRO_CLOCK_MUTANTS) $(MACRO_CLOCK_MUTANT) --source $(SOURCE_RTL) \
	  --output $(MACRO_CLOCK_MUTANT_FOLDER)/rtl; fi
	@for test in $(MACRO_CLOCK_MUTANT_TESTS); do \
	  $(MAKE) --no-print-directory -o $(PLATFORM_READY) check-$$test \
	    CHECKS_DIR=$(MACRO_CLOCK_MUTANT_FOLDER)/checks SIM_RUN='$(MACRO_CLOCK_MUTANT_SIM_RUN)' \
	    MACRO_CLOCK_RTL="$(MACRO_CLOCK_MUTANT_RTL)" > $(MACRO_CLOCK_MUTANT_FOLDER)/$$test.out 2>&1; \
	  $(call macro-clock-mutant-verdict,$$test); \
	done
	@echo "$(MACRO_CLOCK_MUTANT): $$(tr '\n' ' ' < $(MACRO_CLOCK_MUTANT_FOLDER)/results.txt)"

check-macro-clock-mutants: $(PLATFORM_READY)
	$(PYTHON) scripts/apply_mutant.py check $(MACRO_CLOCK_MUTANTS) --source $(SOURCE_RTL)
	rm -rf $(MACRO_CLOCK_MUTANT_DIR)
	mkdir -p $(MACRO_CLOCK_MUTANT_DIR)
	@start=$$(date +%s); \
	{ echo original; $(PYTHON) scripts/apply_mutant.py ids $(MACRO_CLOCK_MUTANTS); } \
	  | xargs -P $(MACRO_CLOCK_MUTANT_JOBS) -I '{}' $(MAKE) --no-print-directory -o $(PLATFORM_READY) \
	    macro-clock-mutant-run MACRO_CLOCK_MUTANT='{}'; \
	echo "mutants: $$(($$(date +%s) - start)) s, $(MACRO_CLOCK_MUTANT_JOBS) simulations at a time"
	$(PYTHON) scripts/apply_mutant.py summary $(MACRO_CLOCK_MUTANTS) --results $(MACRO_CLOCK_MUTANT_DIR) \
	  --tests $(MACRO_CLOCK_MUTANT_TESTS)
