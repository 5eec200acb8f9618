# Four-state reset test of the control outputs
# RESET_X_NETLIST is read as it stands; synthesis is not started.
RESET_X_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: reset-x reset-x-netlist reset-x-final reset-x-mutant

reset-x:
	tests/reset_x.sh

reset-x-netlist:
	tests/reset_x.sh --netlist $(RESET_X_NETLIST)

# The final netlist, with its scan chains
reset-x-final:
	$(MAKE) scan-netlist STAGE=6_final
	tests/reset_x.sh --stitched $(BUILD)/6_final.v

# The mutant must fail every case
reset-x-mutant:
	tests/reset_x.sh --mutant
