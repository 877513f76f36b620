# stripe-end benches. they judge the block at its ports, so the routed netlist runs them
# as the RTL does, and the RTL runs add a monitor bound into the status crossing
STATUS_ENDS_DIR = $(CHECKS_DIR)/status-ends
STATUS_ENDS_PERIODS ?= 0.833 0.909
STATUS_ENDS_BENCHES ?= status_end_burst status_end_under_reset
STATUS_ENDS_RTL ?= $(RTL_FILES)
STATUS_ENDS_MONITOR := tb/status_ends_fields_monitor.sv
STATUS_ENDS_MONITOR_CLEAN := '^STATUS-ENDS: fields monitor checked [0-9]+ copies, 0 showed'
STATUS_ENDS_NETLIST ?= $(FINAL_NETLIST)
# poppy builds on every core unless capped, and the last --threads counts, so a run
# takes two threads to build and two to simulate
STATUS_ENDS_SIM_RUN = $(SIM_RUN) --threads 2 --build-threads 2
# the status handshake's toggle has no reset, and from X it stays unknown in the gates,
# so a netlist runs from random register contents, as the macro clock runs do
STATUS_ENDS_NETLIST_START ?= -initreg random:1

.PHONY: check-status-ends check-status-ends-netlist check-status-ends-faults status-ends-figures

# a run passes on exit 0 with the bench's pass line, its line of the period asked for
# and, with the monitor, the monitor's clean summary. a crash, a time-out or a missing
# line fails
# $(1) log, $(2) period in ps, $(3) monitor, if any
define status-ends-passed
[ $$status -eq 0 ] && grep -qx 'STATUS-ENDS PASS' $(1) && grep -q "^STATUS-ENDS: core period $(2) ps," $(1) \
  $(if $(3),&& grep -qE $(STATUS_ENDS_MONITOR_CLEAN) $(1))
endef

# $(1) the design's files and options, $(2) log folder, $(3) benches, $(4) name, $(5) monitor
define status-ends-runs
	@mkdir -p $(2)
	@failed=0; count=0; \
	for bench in $(3); do \
	  for period in $(STATUS_ENDS_PERIODS); do \
	    count=$$((count + 1)); \
	    ps=$$($(PYTHON) -c "print(round($$period * 1000))"); \
	    log=$(2)/$${bench}_$$ps.log; \
	    $(STATUS_ENDS_SIM_RUN) --top $${bench}_tb $(1) $(5) tb/$${bench}_tb.sv +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    summary=$$(grep -E '^STATUS-ENDS: [0-9]+ of [0-9]+ cases failed' $$log | sed 's/^STATUS-ENDS: //'); \
	    if $(call status-ends-passed,$$log,$$ps,$(5)); then \
	      echo "$(4): $$bench at $$ps ps PASS, $$summary"; \
	    else \
	      echo "$(4): $$bench at $$ps ps FAIL, exit $$status, $${summary:-no summary}, see $$log"; \
	      grep -E '^(ERROR|STATUS-ENDS: case .* FAIL: |STATUS-ENDS: fields monitor FAIL)' $$log | head -12 | sed 's/^/  /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$count -eq 0 ]; then echo "$(4): FAIL, no runs"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "$(4): FAIL, $$failed of $$count runs"; exit 1; fi; \
	echo "$(4): PASS, $$count runs"
endef

check-status-ends: $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-ENDS: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	$(call status-ends-runs,$(STATUS_ENDS_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL),$(STATUS_ENDS_DIR)/rtl,\
	  $(STATUS_ENDS_BENCHES),STATUS-ENDS,$(STATUS_ENDS_MONITOR))

# the netlist is named on the command line and never built here
check-status-ends-netlist: $(PLATFORM_READY)
	@test -f "$(STATUS_ENDS_NETLIST)" || { echo "STATUS-ENDS-NETLIST: FAIL, $(STATUS_ENDS_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-ENDS-NETLIST: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(STATUS_ENDS_DIR)/netlist
	$(TO_KIT_NAMES) $(STATUS_ENDS_NETLIST) > $(STATUS_ENDS_DIR)/netlist/netlist.v
	$(call status-ends-runs,$(STATUS_ENDS_NETLIST_START) $(STATUS_ENDS_DIR)/netlist/netlist.v tb/fakeram_256x128.sv \
	  $(KIT_MODELS),$(STATUS_ENDS_DIR)/netlist,$(STATUS_ENDS_BENCHES),STATUS-ENDS-NETLIST)

# each fault undoes one half of the mend in a copy of the release's rtl and must fail
# its bench at both periods. a catch is a failing case in a log that reached the
# bench's summary, so a crash, a time-out or a compile error catches nothing. the
# unpatched copy runs first and must pass, or no catch counts
STATUS_ENDS_FAULTS ?= original:status_end_burst,status_end_under_reset \
  status_pending_two_bits:status_end_burst end_push_under_reset:status_end_under_reset
STATUS_ENDS_FAULT_DIR = $(STATUS_ENDS_DIR)/faults

check-status-ends-faults: $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-ENDS-FAULTS: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(STATUS_ENDS_FAULT_DIR)
	@failed=0; count=0; \
	for entry in $(STATUS_ENDS_FAULTS); do \
	  fault=$${entry%%:*}; benches=$$(echo $${entry#*:} | tr , ' '); \
	  folder=$(STATUS_ENDS_FAULT_DIR)/$$fault; \
	  mkdir -p $$folder; \
	  cp -r $(SOURCE_RTL) $$folder/rtl; \
	  if [ $$fault != original ] && ! patch -p1 -s -d $$folder < tests/faults/$$fault.patch; then \
	    echo "STATUS-ENDS-FAULTS: $$fault FAIL, the patch does not apply"; failed=$$((failed + 1)); continue; \
	  fi; \
	  for bench in $$benches; do \
	    for period in $(STATUS_ENDS_PERIODS); do \
	      count=$$((count + 1)); \
	      ps=$$($(PYTHON) -c "print(round($$period * 1000))"); \
	      log=$$folder/$${bench}_$$ps.log; \
	      $(STATUS_ENDS_SIM_RUN) --top $${bench}_tb $(patsubst $(SOURCE_RTL)/%,$$folder/rtl/%,$(RTL_FILES)) \
	        tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) $(STATUS_ENDS_MONITOR) tb/$${bench}_tb.sv +period_ns=$$period \
	        > $$log 2>&1; \
	      status=$$?; \
	      cases=$$(sed -n 's/^STATUS-ENDS: case \(.*\) at [0-9]* ps FAIL$$/\1/p' $$log | paste -sd ';' | sed 's/;/; /g'); \
	      if [ $$fault = original ]; then \
	        if $(call status-ends-passed,$$log,$$ps,$(STATUS_ENDS_MONITOR)); then echo "STATUS-ENDS-FAULTS: $$fault $$bench at $$ps ps passes"; \
	        else echo "STATUS-ENDS-FAULTS: $$fault $$bench at $$ps ps FAIL, exit $$status, see $$log"; \
	          failed=$$((failed + 1)); fi; \
	      elif [ $$status -eq 1 ] && grep -qx 'STATUS-ENDS FAIL' $$log && [ -n "$$cases" ] && \
	           grep -q "^STATUS-ENDS: core period $$ps ps," $$log; then \
	        echo "STATUS-ENDS-FAULTS: $$fault caught by $$bench at $$ps ps in: $$cases"; \
	        grep -m 1 '^STATUS-ENDS: case .* FAIL: ' $$log | sed 's/^STATUS-ENDS: /  first: /'; \
	      else \
	        echo "STATUS-ENDS-FAULTS: $$fault FAIL, not caught by $$bench at $$ps ps, exit $$status, see $$log"; \
	        failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	if [ $$count -eq 0 ]; then echo "STATUS-ENDS-FAULTS: FAIL, no runs"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "STATUS-ENDS-FAULTS: FAIL, $$failed of $$count runs"; exit 1; fi; \
	echo "STATUS-ENDS-FAULTS: PASS, $$count runs, every fault caught at every period"

# when the ends of a burst reach STATUS, from reads of STATUS alone, one a fabric cycle
# with a pause every 257, at each period and fabric phase. a run must pass as well
STATUS_ENDS_FIGURE_BURSTS ?= 4,12,30
STATUS_ENDS_FIGURE_PHASES ?= 377.3 1011.7 1633.1 2211.9

status-ends-figures: $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-ENDS-FIGURES: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(STATUS_ENDS_DIR)/figures
	@failed=0; \
	for period in $(STATUS_ENDS_PERIODS); do \
	  for phase in $(STATUS_ENDS_FIGURE_PHASES); do \
	    ps=$$($(PYTHON) -c "print(round($$period * 1000))"); \
	    log=$(STATUS_ENDS_DIR)/figures/status_end_burst_$${ps}_$$phase.log; \
	    $(STATUS_ENDS_SIM_RUN) --top status_end_burst_tb $(STATUS_ENDS_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	      $(STATUS_ENDS_MONITOR) tb/status_end_burst_tb.sv +period_ns=$$period +fabric_phase_ps=$$phase +bursts=$(STATUS_ENDS_FIGURE_BURSTS) \
	      +after_stripe= +then_abort= +status_only=1 > $$log 2>&1; \
	    status=$$?; \
	    if $(call status-ends-passed,$$log,$$ps,$(STATUS_ENDS_MONITOR)); then \
	      grep -E '^FIGURE .*: ends reach STATUS ' $$log | sed "s/^FIGURE /phase $$phase ps, /"; \
	    else echo "STATUS-ENDS-FIGURES: FAIL at $$ps ps, phase $$phase ps, exit $$status, see $$log"; failed=1; fi; \
	  done; \
	done; \
	test $$failed -eq 0
