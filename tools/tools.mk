# Tool command lines, included by the root Makefile
# synthesis: gatesyn; place and route: laypnr under OpenROAD-flow-scripts;
# simulation: poppy; equivalence: eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS = 8

# Synthesis
# tools/synth.tcl NETLIST FILE_LIST SDC STAGES_DIR REPORTS_DIR
SYNTH_CMD = $(GATESYN) tools/synth.tcl $(SYNTH_NETLIST) $(RTL_FILE_LIST) constraints/flow.sdc \
            $(BUILD)/synth_stages $(BUILD)/reports

# Place and route
# The platform sets DONT_USE_CELLS with '=', so the project's list goes on the
# command line. Flops without a scan twin stay out, as in synthesis.
# laypnr's setup repair closes the ends within reach where others still miss
# (PNR_CLOSE_REACHABLE), rather than stopping at the worst one; the ECO stage
# sources tools/routed_repair.tcl for its routed repair.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/orfs \
       PROJECT_ROOT=$(PROJECT_ROOT) \
       OPENROAD_EXE=$(LAYPNR) \
       SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SYNTH_NETLIST) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       ECO_ROUTED_REPAIR_TCL=$(PROJECT_ROOT)/tools/routed_repair.tcl \
       PNR_CLOSE_REACHABLE=1 \
       NUM_CORES=$(TOOL_THREADS) $(ORFS_ARGS)

# A script on a saved layout, in the router's session
# $(call LAYOUT_SCRIPT,SCRIPT,LOG) with its inputs in the environment
LAYOUT_SCRIPT = $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# Simulation
POPPY_SIM = $(POPPY) sim
