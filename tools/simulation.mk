SIM := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 600
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify

# the kit's cell models are RVT only, so each netlist is simulated from a copy that
# names every cell by its RVT twin, whose function is the same
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODEL_DIR)/empty.v
TO_KIT_NAMES := sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g'

RESET_X_RTL ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(FLOW_WORK)/reports/asap7/$(DESIGN)/base/scan_chains.rpt
# flip-flops that a later release adds outside the chains, by pattern
SCAN_UNSCANNED ?=

# a run passes on exit 0 with its pass line in the log; a crash, a time-out or a
# missing line fails
define sim-verdict
	status=$$?; grep -E '^(UNKNOWN|chain [0-9]+:|reset_x_tb:|$(2))' $(1) | head -40; \
	grep -c '^ERROR' $(1) | sed 's/^/errors in the log: /'; \
	if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then \
	  echo "$(2): FAIL, exit $$status, see $(1)"; exit 1; fi; \
	echo "$(2): PASS"
endef

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-scan-shift check-status-powerup

check-reset-x-rtl: $(PLATFORM_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-X: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(SIM_RUN) --top reset_x_tb $(RESET_X_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) tb/reset_x_tb.sv \
	  > $(CHECKS_DIR)/reset_x_rtl.log 2>&1; \
	$(call sim-verdict,$(CHECKS_DIR)/reset_x_rtl.log,RESET-X)

check-reset-x-netlist: $(RESET_X_NETLIST) $(PLATFORM_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-X: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(TO_KIT_NAMES) $(RESET_X_NETLIST) > $(CHECKS_DIR)/reset_x_netlist.v
	$(SIM_RUN) --top reset_x_tb $(CHECKS_DIR)/reset_x_netlist.v tb/fakeram_256x128.sv $(KIT_MODELS) \
	  tb/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_netlist.log 2>&1; \
	$(call sim-verdict,$(CHECKS_DIR)/reset_x_netlist.log,RESET-X)

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# a case is the handshake's power-up word, the end strobes at core edges 1 to 3, the core
# clock's start in ps and the core reset in core cycles (0 holds it through the reads).
# the cases are the latest flushes that a sweep of these found.
STATUS_POWERUP_CYCLES ?= 20
STATUS_POWERUP_CASES ?= c0,001,850,0 c1,100,0,0 e0,000,200,0 c0,001,850,10

check-status-powerup: $(PLATFORM_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-POWERUP: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@test -n "$(strip $(STATUS_POWERUP_CASES))" || { echo "STATUS-POWERUP: FAIL, no cases"; exit 1; }
	@failed=0; \
	for case in $(STATUS_POWERUP_CASES); do \
	  set -- $$(echo $$case | tr , ' '); \
	  if [ $$# -ne 4 ]; then echo "STATUS-POWERUP: FAIL, case $$case is not four fields"; failed=$$((failed + 1)); continue; fi; \
	  log=$(CHECKS_DIR)/status_powerup_$$(echo $$case | tr , _).log; \
	  echo "case $$case, fabric reset $(STATUS_POWERUP_CYCLES) cycles"; \
	  $(SIM_RUN) --top status_powerup_tb $(RESET_X_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	    tb/status_powerup_tb.sv +fabric_reset_cycles=$(STATUS_POWERUP_CYCLES) +power_up_state=$$1 \
	    +early_ends=$$2 +core_start_ps=$$3 +core_reset_cycles=$$4 > $$log 2>&1; \
	  ($(call sim-verdict,$$log,STATUS-POWERUP)) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "STATUS-POWERUP: FAIL, $$failed of the cases"; exit 1; fi; \
	echo "STATUS-POWERUP: PASS, every case"

# the chain trace and the shift run both go ahead, so that a broken chain shows in both
check-scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(PLATFORM_READY)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "SCAN-SHIFT: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	rm -f $(CHECKS_DIR)/scan_shift.args
	$(TO_KIT_NAMES) $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift_netlist.v
	$(PYTHON) scripts/check_scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  $(foreach pattern,$(SCAN_UNSCANNED),--unscanned '$(pattern)') \
	  --plusargs $(CHECKS_DIR)/scan_shift.args > $(CHECKS_DIR)/scan_chains.log 2>&1; trace=$$?; \
	grep -E 'FAIL|PASS|scan flops' $(CHECKS_DIR)/scan_chains.log; \
	$(SIM_RUN) --top scan_shift_tb -f $(CHECKS_DIR)/scan_shift.args $(CHECKS_DIR)/scan_shift_netlist.v \
	  tb/fakeram_256x128.sv $(KIT_MODELS) tb/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift.log 2>&1; \
	$(call sim-verdict,$(CHECKS_DIR)/scan_shift.log,SCAN-SHIFT); \
	test $$trace -eq 0 || { echo "scan-chains: FAIL, see $(CHECKS_DIR)/scan_chains.log"; exit 1; }
