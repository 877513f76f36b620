# power-up tests of release 1.1, on its rtl unless another file list or netlist is given
ECO_START_RTL ?= $(ECO_RTL_FILES)
ECO_STATUS_RTL ?= $(ECO_RTL_FILES)
ECO_START_NETLIST ?=

ECO_START_DIR = $(CHECKS_DIR)/eco_start_powerup
ECO_STATUS_DIR = $(CHECKS_DIR)/eco_status_powerup

# a run passes on exit 0 with its pass line in the log. a failing case shows its first
# errors, and a crash, a time-out or a missing pass line fails it too
# $(1) log, $(2) pass word, $(3) case
define eco-case-verdict
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then \
	  echo "$(2): case $(3) FAIL, exit $$status, see $(1)"; \
	  reasons=$$({ grep '^ERROR' $(1) | head -5; grep '^$(2): ' $(1) | tail -3; }); \
	  test -n "$$reasons" || reasons=$$(tail -3 $(1)); \
	  echo "$$reasons" | sed 's/^/  /'; \
	  failed=$$((failed + 1)); \
	fi
endef

# $(1) pass word
define eco-summary
	if [ $$count -eq 0 ]; then echo "$(1): FAIL, no runs"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL, $$failed of $$count runs"; exit 1; fi; \
	echo "$(1): PASS, $$count runs"
endef

.PHONY: eco-check-start-powerup eco-check-start-powerup-netlist eco-check-status-powerup

# a start case is the fabric side's power-up state (late, early or held), the starts of
# the core and fabric clocks and the releases of core_rst_n and fabric_rst_n, all in ps.
# the first seven late cases are those that release 1.0 fails, with the core released
# within four core cycles of its clock's start and the fabric clock starting later.
ECO_START_CASES ?= \
  late,0,1000,2750,8600 late,300,1500,3050,9100 late,600,2250,3350,9850 late,0,1500,3600,9100 \
  late,800,2250,4400,9850 late,0,1000,2750,61000 late,500,2000,3250,62000 \
  late,0,0,2750,7600 late,0,1000,28600,8600 late,300,500,8100,8100 late,600,1250,7850,8850 \
  late,200,2000,9900,9600 late,2500,0,5250,7600 \
  early,0,0,2750,7600 early,0,1500,2750,9100 early,300,1000,3050,61000 early,0,1000,28600,8600 \
  early,400,2250,9850,9850 \
  held,0,0,2750,7600 held,0,1500,2750,9100 held,300,1000,3050,61000 held,0,1000,28600,8600 \
  held,400,2250,9850,9850
ECO_START_NETLIST_CASES ?= $(ECO_START_CASES)

# a netlist runs from each start in ECO_START_NETLIST_STARTS: x leaves every flop
# unknown, and a number seeds random contents of every flop that the deposits leave alone
ECO_START_NETLIST_STARTS ?= x 1 2

# $(1) sources, $(2) include folder, $(3) cases, $(4) log prefix, $(5) starts
define eco-start-runs
	@failed=0; count=0; \
	for case in $(3); do \
	  for start in $(5); do \
	    count=$$((count + 1)); \
	    set -- $$(echo $$case | tr , ' '); \
	    if [ $$# -ne 5 ]; then echo "START-POWERUP: case $$case is not five fields"; failed=$$((failed + 1)); continue; fi; \
	    initial=""; test $$start = x || initial="-initreg random:$$start"; \
	    log=$(strip $(4))_$$(echo $$case | tr , _)_$$start.log; \
	    $(SIM_RUN) $$initial --top start_powerup_tb +incdir+$(strip $(2)) +incdir+eco/tb $(1) eco/tb/start_powerup_tb.sv \
	      +state=$$1 +core_start_ps=$$2 +fabric_start_ps=$$3 +core_release_ps=$$4 +fabric_release_ps=$$5 > $$log 2>&1; \
	    $(call eco-case-verdict,$$log,START-POWERUP,$$case from $$start); \
	  done; \
	done; \
	$(call eco-summary,START-POWERUP)
endef

eco-check-start-powerup: $(ECO_RTL_READY) $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "START-POWERUP: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(ECO_START_DIR)/rtl
	@mkdir -p $(ECO_START_DIR)/rtl
	$(PYTHON) eco/tb/powerup_deposits.py --output $(ECO_START_DIR)/rtl/start_powerup_deposit.svh
	$(call eco-start-runs,$(ECO_START_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL),$(ECO_START_DIR)/rtl,\
	  $(ECO_START_CASES),$(ECO_START_DIR)/rtl/eco_start,x)

# the netlist's fabric-side flops are given their power-up contents by name
eco-check-start-powerup-netlist: $(PLATFORM_READY)
	@test -n "$(ECO_START_NETLIST)" || { echo "START-POWERUP: FAIL, no netlist, set ECO_START_NETLIST"; exit 1; }
	@test -f "$(ECO_START_NETLIST)" || { echo "START-POWERUP: FAIL, $(ECO_START_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "START-POWERUP: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(ECO_START_DIR)/netlist
	@mkdir -p $(ECO_START_DIR)/netlist
	$(TO_KIT_NAMES) $(ECO_START_NETLIST) > $(ECO_START_DIR)/netlist/netlist.v
	$(PYTHON) eco/tb/powerup_deposits.py --netlist $(ECO_START_DIR)/netlist/netlist.v \
	  --output $(ECO_START_DIR)/netlist/start_powerup_deposit.svh
	$(call eco-start-runs,$(ECO_START_DIR)/netlist/netlist.v tb/fakeram_256x128.sv $(KIT_MODELS),\
	  $(ECO_START_DIR)/netlist,$(ECO_START_NETLIST_CASES),$(ECO_START_DIR)/netlist/eco_start,\
	  $(ECO_START_NETLIST_STARTS))

# a status case is the handshake's power-up word and end strobes as check-status-powerup
# takes them, the core clock's start in ps, the fabric reset in fabric cycles and the
# core_rst_n release against the fabric_rst_n release in ps. at three fabric cycles the
# core can rise at most 4.2 ns before the fabric, so the cases that must not count the
# aborted end hold the fabric reset longer.
ECO_STATUS_CASES ?= \
  c0,001,850,3,0 c0,001,850,3,20000 c1,100,0,3,0 c1,100,0,3,20000 e0,000,200,3,0 e0,000,200,3,20000 \
  c0,001,850,3,-4000 c1,100,0,3,-5000 e0,000,200,3,-4800 \
  c0,001,850,6,-10000 c1,100,0,6,-12000 e0,000,200,8,-16000 c0,001,850,40,-90000 \
  c0,001,850,8,0 c1,100,0,20,30000 \
  c0,001,4000,5,3000 c1,100,4500,5,3000 e0,000,5000,5,3000 c0,001,4000,5,-2000 c1,100,8000,7,0

# The last five cases start the core clock 4 to 8 ns after the fabric clock and hold
# the fabric reset three fabric cycles past that. Counted from the fabric clock's start
# alone, three cycles are too short: the core clears its side of the handshake only
# from its third edge, and stale stripe ends then reach STATUS. These cases fail for
# that reason, and the interface specification counts the minimum reset from the time
# that both clocks run. run them with ECO_STATUS_CASES='$(ECO_STATUS_LATE_CLOCK_CASES)'
ECO_STATUS_LATE_CLOCK_CASES = c0,001,4000,3,3000 c1,100,4500,3,3000 e0,000,5000,3,3000

eco-check-status-powerup: $(ECO_RTL_READY) $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-RELEASE: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(ECO_STATUS_DIR)
	@failed=0; count=0; \
	for case in $(ECO_STATUS_CASES); do \
	  count=$$((count + 1)); \
	  set -- $$(echo $$case | tr , ' '); \
	  if [ $$# -ne 5 ]; then echo "STATUS-RELEASE: case $$case is not five fields"; failed=$$((failed + 1)); continue; fi; \
	  log=$(ECO_STATUS_DIR)/eco_status_$$(echo $$case | tr , _).log; \
	  $(SIM_RUN) --top status_release_tb +incdir+eco/tb $(ECO_STATUS_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	    eco/tb/status_release_tb.sv +power_up_state=$$1 +early_ends=$$2 +core_start_ps=$$3 \
	    +fabric_reset_cycles=$$4 +core_offset_ps=$$5 > $$log 2>&1; \
	  $(call eco-case-verdict,$$log,STATUS-RELEASE,$$case); \
	done; \
	$(call eco-summary,STATUS-RELEASE)

# A flat netlist has no handshake hierarchy for the bench to write and force, so a
# generated module stands in for it under dut. It deposits the bench's writes into the
# flops of the same names, and while the bench forces the end strobe and value it forces
# the netlist's own strobe net and the nets that the pending registers take the value
# from. Because those are nets of the flat netlist, the combiner and the sequencer see
# the forced strobe too, until the core reset reaches them at core edge 3.
# A netlist runs from random register contents. From x the reset synchronizers leave
# the count's clear unknown at the first core edges, where the rtl takes the else
# branch. In the gates the count, and through it the toggle, which no reset clears,
# then stay unknown, so the seven c1 cases fail from x. run them with
# ECO_STATUS_NETLIST_STARTS=x
ECO_STATUS_NETLIST ?=
ECO_STATUS_NETLIST_CASES ?= $(ECO_STATUS_CASES)
ECO_STATUS_NETLIST_STARTS ?= 1 2 3 4
ECO_STATUS_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)) $(LIB_DIR)/fakeram_256x128.lib

.PHONY: eco-check-status-powerup-netlist
eco-check-status-powerup-netlist: $(PLATFORM_READY)
	@test -n "$(ECO_STATUS_NETLIST)" || { echo "STATUS-RELEASE: FAIL, no netlist, set ECO_STATUS_NETLIST"; exit 1; }
	@test -f "$(ECO_STATUS_NETLIST)" || { echo "STATUS-RELEASE: FAIL, $(ECO_STATUS_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "STATUS-RELEASE: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(ECO_STATUS_DIR)/netlist
	@mkdir -p $(ECO_STATUS_DIR)/netlist
	$(TO_KIT_NAMES) $(ECO_STATUS_NETLIST) > $(ECO_STATUS_DIR)/netlist/netlist.v
	$(PYTHON) scripts/status_release_shadow.py --netlist $(ECO_STATUS_DIR)/netlist/netlist.v \
	  --liberty $(ECO_STATUS_LIBS) --output $(ECO_STATUS_DIR)/netlist/status_release_shadow.sv
	@failed=0; count=0; \
	for case in $(ECO_STATUS_NETLIST_CASES); do \
	  for start in $(ECO_STATUS_NETLIST_STARTS); do \
	    count=$$((count + 1)); \
	    set -- $$(echo $$case | tr , ' '); \
	    if [ $$# -ne 5 ]; then echo "STATUS-RELEASE: case $$case is not five fields"; failed=$$((failed + 1)); continue; fi; \
	    initial=""; test $$start = x || initial="-initreg random:$$start"; \
	    log=$(ECO_STATUS_DIR)/netlist/eco_status_$$(echo $$case | tr , _)_$$start.log; \
	    $(SIM_RUN) $$initial --top status_release_tb +incdir+eco/tb $(ECO_STATUS_DIR)/netlist/netlist.v \
	      tb/fakeram_256x128.sv $(KIT_MODELS) $(ECO_STATUS_DIR)/netlist/status_release_shadow.sv \
	      eco/tb/status_release_tb.sv +power_up_state=$$1 +early_ends=$$2 +core_start_ps=$$3 \
	      +fabric_reset_cycles=$$4 +core_offset_ps=$$5 > $$log 2>&1; \
	    $(call eco-case-verdict,$$log,STATUS-RELEASE,$$case from $$start); \
	  done; \
	done; \
	$(call eco-summary,STATUS-RELEASE)

# an overlap case is the fall and rise of core_rst_n and of fabric_rst_n in ps after
# normal operation, the core resets alone before the overlap and the core cycles between
# them, whether a stripe runs into the overlap, and the fabric clock's phase in ps. the
# first five cases take each release order with long overlaps, the next six overlap the
# pins by 0.4 to 0.9 ns, and the last three put three core resets alone close together
ECO_OVERLAP_RTL ?= $(ECO_RTL_FILES)
ECO_OVERLAP_DIR = $(CHECKS_DIR)/eco_reset_overlap
ECO_OVERLAP_CASES ?= \
  0,20000,1000,9000,0,20,0,300 0,3000,1000,20000,1,20,1,300 2000,5000,0,20000,0,20,1,1100 \
  2000,30000,0,8000,1,20,0,1100 0,9000,1000,9000,0,20,1,2000 \
  0,2800,2300,10000,0,20,0,300 0,2800,1900,10000,1,20,1,700 7100,10000,0,7600,1,20,0,1600 \
  6700,10000,0,7600,0,20,1,2200 0,2750,2000,10000,0,20,0,900 0,2750,2350,12000,1,20,0,1900 \
  0,9000,1000,9000,3,2,0,300 0,9000,1000,9000,3,4,1,1200 0,3000,1000,20000,2,6,0,2100

.PHONY: eco-check-reset-overlap
eco-check-reset-overlap: $(ECO_RTL_READY) $(PLATFORM_READY)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-OVERLAP: FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(ECO_OVERLAP_DIR)
	@failed=0; count=0; \
	for case in $(ECO_OVERLAP_CASES); do \
	  count=$$((count + 1)); \
	  set -- $$(echo $$case | tr , ' '); \
	  if [ $$# -ne 8 ]; then echo "RESET-OVERLAP: case $$case is not eight fields"; failed=$$((failed + 1)); continue; fi; \
	  log=$(ECO_OVERLAP_DIR)/eco_overlap_$$(echo $$case | tr , _).log; \
	  $(SIM_RUN) --top reset_overlap_tb +incdir+eco/tb $(ECO_OVERLAP_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	    eco/tb/reset_overlap_tb.sv +core_fall_ps=$$1 +core_rise_ps=$$2 +fabric_fall_ps=$$3 +fabric_rise_ps=$$4 \
	    +early_resets=$$5 +early_gap_cycles=$$6 +running=$$7 +fabric_phase_ps=$$8 > $$log 2>&1; \
	  $(call eco-case-verdict,$$log,RESET-OVERLAP,$$case); \
	done; \
	$(call eco-summary,RESET-OVERLAP)

# the overlap bench reaches nothing inside dut, so it takes the flat netlist as it is.
# a netlist runs from random register contents only: from x the handshake's toggle, which
# no reset clears, stays unknown in the gates, and every STATUS read with it. run those
# with ECO_OVERLAP_NETLIST_STARTS=x
ECO_OVERLAP_NETLIST ?=
ECO_OVERLAP_NETLIST_CASES ?= $(ECO_OVERLAP_CASES)
ECO_OVERLAP_NETLIST_STARTS ?= 1 2 3 4

.PHONY: eco-check-reset-overlap-netlist
eco-check-reset-overlap-netlist: $(PLATFORM_READY)
	@test -n "$(ECO_OVERLAP_NETLIST)" || { echo "RESET-OVERLAP: FAIL, no netlist, set ECO_OVERLAP_NETLIST"; exit 1; }
	@test -f "$(ECO_OVERLAP_NETLIST)" || { echo "RESET-OVERLAP: FAIL, $(ECO_OVERLAP_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_SEQ_MODEL)" || { echo "RESET-OVERLAP: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(ECO_OVERLAP_DIR)/netlist
	@mkdir -p $(ECO_OVERLAP_DIR)/netlist
	$(TO_KIT_NAMES) $(ECO_OVERLAP_NETLIST) > $(ECO_OVERLAP_DIR)/netlist/netlist.v
	@failed=0; count=0; \
	for case in $(ECO_OVERLAP_NETLIST_CASES); do \
	  for start in $(ECO_OVERLAP_NETLIST_STARTS); do \
	    count=$$((count + 1)); \
	    set -- $$(echo $$case | tr , ' '); \
	    if [ $$# -ne 8 ]; then echo "RESET-OVERLAP: case $$case is not eight fields"; failed=$$((failed + 1)); continue; fi; \
	    initial=""; test $$start = x || initial="-initreg random:$$start"; \
	    log=$(ECO_OVERLAP_DIR)/netlist/eco_overlap_$$(echo $$case | tr , _)_$$start.log; \
	    $(SIM_RUN) $$initial --top reset_overlap_tb +incdir+eco/tb $(ECO_OVERLAP_DIR)/netlist/netlist.v \
	      tb/fakeram_256x128.sv $(KIT_MODELS) eco/tb/reset_overlap_tb.sv +core_fall_ps=$$1 +core_rise_ps=$$2 \
	      +fabric_fall_ps=$$3 +fabric_rise_ps=$$4 +early_resets=$$5 +early_gap_cycles=$$6 +running=$$7 \
	      +fabric_phase_ps=$$8 > $$log 2>&1; \
	    $(call eco-case-verdict,$$log,RESET-OVERLAP,$$case from $$start); \
	  done; \
	done; \
	$(call eco-summary,RESET-OVERLAP)

# mutants of the patch's new logic, each run against the power-up and overlap tests
# from a copy of its own. every run of every test goes ahead, so that the table shows
# each test that catches a mutant
ECO_MUTANTS := eco/mutants.txt
ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_MUTANT_TESTS ?= start-powerup status-powerup reset-overlap
ECO_MUTANT_TIMEOUT := 120

# each run takes one thread to build and one to simulate, so four runs at a time keep
# to eight threads
ECO_MUTANT_JOBS := 4
ECO_MUTANT_SIM_RUN = timeout $(ECO_MUTANT_TIMEOUT) $(SIM) sim --threads 1 --build-threads 1 --seed 1 -nospecify
ECO_MUTANT_FOLDER = $(ECO_MUTANT_DIR)/$(ECO_MUTANT)
ECO_MUTANT_RTL = $(patsubst $(ECO_DIR)/rtl/%,$(ECO_MUTANT_FOLDER)/rtl/%,$(ECO_RTL_FILES))

# a failing run counts as a verdict only with errors from the running simulation. those
# of the design's own assertions alone are told apart, and a time-out, another exit
# code, a compile error or a missing summary leave the test without a verdict
# $(1) test
define eco-mutant-verdict
	out=$(ECO_MUTANT_FOLDER)/$(1).out; \
	runs=$$(sed -n -E 's/^[A-Z-]+: (PASS, |FAIL, [0-9]+ of )([0-9]+) runs$$/\2/p' $$out | tail -1); \
	failed=0; ports=0; none=0; \
	test -n "$$runs" || none=1; \
	if grep ' FAIL, exit ' $$out | grep -qv ' FAIL, exit 1, see '; then none=1; fi; \
	for log in $$(sed -n 's/^.* FAIL, exit 1, see //p' $$out); do \
	  failed=$$((failed + 1)); \
	  if ! grep -q '^ERROR: ' $$log; then none=1; \
	  elif grep '^ERROR: ' $$log | grep -qv '\[ProcAssertFail\]'; then ports=$$((ports + 1)); fi; \
	done; \
	if [ $$none -ne 0 ]; then result=none; elif [ $$ports -ne 0 ]; then result=fail; \
	elif [ $$failed -ne 0 ]; then result=assertion; else result=pass; fi; \
	echo "$(1) $$result $$failed/$${runs:-0}" >> $(ECO_MUTANT_FOLDER)/results.txt
endef

.PHONY: eco-mutants eco-mutant-run

eco-mutant-run:
	@test -n "$(ECO_MUTANT)" || { echo "eco-mutant-run: no mutant, set ECO_MUTANT"; exit 1; }
	@rm -rf $(ECO_MUTANT_FOLDER)
	@mkdir -p $(ECO_MUTANT_FOLDER)
	@if [ "$(ECO_MUTANT)" = original ]; then cp -r $(ECO_DIR)/rtl $(ECO_MUTANT_FOLDER)/rtl; \
	else $(PYTHON) scripts/apply_mutant.py apply $(ECO_MUTANTS) $(ECO_MUTANT) --source $(ECO_DIR)/rtl \
	  --output $(ECO_MUTANT_FOLDER)/rtl; fi
	@for test in $(ECO_MUTANT_TESTS); do \
	  $(MAKE) --no-print-directory -o $(ECO_RTL_READY) -o $(PLATFORM_READY) eco-check-$$test \
	    CHECKS_DIR=$(ECO_MUTANT_FOLDER)/checks SIM_RUN='$(ECO_MUTANT_SIM_RUN)' \
	    ECO_START_RTL="$(ECO_MUTANT_RTL)" ECO_STATUS_RTL="$(ECO_MUTANT_RTL)" ECO_OVERLAP_RTL="$(ECO_MUTANT_RTL)" \
	    > $(ECO_MUTANT_FOLDER)/$$test.out 2>&1; \
	  $(call eco-mutant-verdict,$$test); \
	done
	@echo "$(ECO_MUTANT): $$(tr '\n' ' ' < $(ECO_MUTANT_FOLDER)/results.txt)"

eco-mutants: $(ECO_RTL_READY) $(PLATFORM_READY)
	$(PYTHON) scripts/apply_mutant.py check $(ECO_MUTANTS) --source $(ECO_DIR)/rtl
	rm -rf $(ECO_MUTANT_DIR)
	mkdir -p $(ECO_MUTANT_DIR)
	@start=$$(date +%s); \
	{ echo original; $(PYTHON) scripts/apply_mutant.py ids $(ECO_MUTANTS); } \
	  | xargs -P $(ECO_MUTANT_JOBS) -I '{}' $(MAKE) --no-print-directory -o $(ECO_RTL_READY) -o $(PLATFORM_READY) \
	    eco-mutant-run ECO_MUTANT='{}' ECO_MUTANTS=$(ECO_MUTANTS); \
	echo "mutants: $$(($$(date +%s) - start)) s, $(ECO_MUTANT_JOBS) simulations at a time"
	$(PYTHON) scripts/apply_mutant.py summary $(ECO_MUTANTS) --results $(ECO_MUTANT_DIR) --tests $(ECO_MUTANT_TESTS)
