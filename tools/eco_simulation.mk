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
	    $(SIM_RUN) $$initial --top start_powerup_tb +incdir+$(strip $(2)) $(1) eco/tb/start_powerup_tb.sv \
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
	  $(SIM_RUN) --top status_release_tb $(ECO_STATUS_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	    eco/tb/status_release_tb.sv +power_up_state=$$1 +early_ends=$$2 +core_start_ps=$$3 \
	    +fabric_reset_cycles=$$4 +core_offset_ps=$$5 > $$log 2>&1; \
	  $(call eco-case-verdict,$$log,STATUS-RELEASE,$$case); \
	done; \
	$(call eco-summary,STATUS-RELEASE)
