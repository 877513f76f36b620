# benches of release 1.2 for argued survivors of the patch's mutants. They take the
# overlap test's file list, so that the mutant runner hands them its mutated copy
# (ECO_MUTANT_TESTS may name verdict-core-reset and queued-end). Both read internal
# signals by their RTL names, so they run on the RTL alone.
ECO_TB12_DIR = $(CHECKS_DIR)/eco_tb12

.PHONY: eco-check-verdict-core-reset eco-check-queued-end

# $(1) bench, $(2) pass word
define eco-tb12-run
	@test -n "$(KIT_SEQ_MODEL)" || { echo "$(2): FAIL, no clock gate model in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(ECO_TB12_DIR)
	@failed=0; count=1; log=$(ECO_TB12_DIR)/$(1).log; \
	$(SIM_RUN) --top $(1) +incdir+eco/tb $(ECO_OVERLAP_RTL) tb/fakeram_256x128.sv $(KIT_SEQ_MODEL) \
	  eco/tb12/$(1).sv > $$log 2>&1; \
	$(call eco-case-verdict,$$log,$(2),$(1)); \
	test $$failed -ne 0 || grep '^$(2): ' $$log; \
	$(call eco-summary,$(2))
endef

eco-check-verdict-core-reset: $(ECO_RTL_READY) $(PLATFORM_READY)
	$(call eco-tb12-run,verdict_core_reset_tb,VERDICT-RESET)

eco-check-queued-end: $(ECO_RTL_READY) $(PLATFORM_READY)
	$(call eco-tb12-run,queued_end_tb,QUEUED-END)
