# Builds for planted faults that need more than the sources

include Makefile

.PHONY: synth-def
synth-def: $(SYNTH_NETLIST)
	SYNTH_NETLIST=$(SYNTH_NETLIST) $(RUN_STAGE) tests/faults/netlist_def.tcl > $(SYNTH_DIR)/def.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/def.log; exit 1)
