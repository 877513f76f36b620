# unplaced DEF of the synthesized netlist, for the faults that the crossings check
# alone must catch. It takes the routed block's place in a fault's own copy of the
# build and is never signed off.
.PHONY: crossing-fault-def

# the platform copy is made again first, because a fault's copy of a large build
# leaves out the platform's Liberty and GDS files while its stamp remains.
crossing-fault-def:
	rm -f $(PLATFORM_READY)
	$(MAKE) --no-print-directory synth
	mkdir -p $(LAYOUT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_IN=$(SYNTH_NETLIST) NETLIST_TOP=$(DESIGN) NETLIST_DEF=$(LAYOUT_DIR)/final.def \
	  $(LAYPNR) -threads 4 -exit tools/netlist_def.tcl > $(LAYOUT_DIR)/netlist_def.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/netlist_def.log; exit 1; }
