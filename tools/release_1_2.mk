# releases 1.2 and 1.3: the sign-off run, the project's checks of the routed block,
# the power-up benches of release 1.1 on the rtl and the routed netlist, and the
# views against the previous release's
POWERUP_CHECKS_DIR := $(BUILD)/checks/powerup
# PREVIOUS_VIEWS, the views that these are compared with, is set by the Makefile for each release
COMPARE_DIR := $(VIEW_DIR)/compare

.PHONY: signoff powerup-checks powerup-checks-final compare-views

powerup-checks: $(ECO_RTL_READY)
	$(call run-checks,eco-check-start-powerup eco-check-status-powerup eco-check-reset-overlap \
	  eco-check-verdict-core-reset eco-check-queued-end,CHECKS_DIR=$(POWERUP_CHECKS_DIR))

powerup-checks-final: $(FINAL_FILES)
	$(call run-checks,eco-check-start-powerup-netlist eco-check-status-powerup-netlist eco-check-reset-overlap-netlist,\
	  CHECKS_DIR=$(POWERUP_CHECKS_DIR) ECO_START_NETLIST=$(FINAL_NETLIST) ECO_STATUS_NETLIST=$(FINAL_NETLIST) \
	  ECO_OVERLAP_NETLIST=$(FINAL_NETLIST))

# each view against the previous release's
compare-views:
	$(call compare-release-views,$(PREVIOUS_VIEWS),$(VIEW_DIR),$(COMPARE_DIR))

# every check runs, and the target fails at the end if any failed; a release adds
# its own in RELEASE_CHECKS
signoff: final equivalence-final power-sources views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(call run-checks,power-split checks-final powerup-checks powerup-checks-final eco-mutants check-macro-clock \
	  check-macro-clock-netlist check-macro-clock-test-mode check-macro-clock-test-mode-netlist check-macro-clock-mutants \
	  check-abstract check-timing-model compare-views check-status-ends check-status-ends-netlist check-status-ends-faults \
	  $(RELEASE_CHECKS))
