# rse: synthesis, layout and checks
# Every stage keeps its database under build/flow and runs again only when the
# content of its inputs changes: each stage has a stamp that holds the hash of
# those inputs, rewritten only when the hash moves.

PROJECT_ROOT := $(CURDIR)
BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/orfs/results/asap7/rse/base
LOGS := $(BUILD)/logs

RTL_FILE_LIST ?= rtl/files.f
SYNTH_NETLIST := $(BUILD)/synth.v

include tools/tools.mk
include tools/eqcheck.mk
include tests/reset_x.mk
include tests/scan.mk
include flow/measure.mk

.PHONY: all synth floorplan place cts route eco final signoff def early check-layout place-report slack-gate picture eqcheck model bench ci clean FORCE
all: place

# Inputs of each stage
rtl_files = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_FILE_LIST) 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_FILE_LIST) $(rtl_files) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
FLOW_COMMON = flow/config.mk flow/set_rc.tcl tools/tools.mk $(CONSTRAINTS)
FLOORPLAN_SCRIPTS = $(addprefix flow/,floorplan.tcl floorplan_geometry.tcl pins.tcl pdn.tcl post_floorplan.tcl scan_swap.tcl scan_rules.tcl port_regions.tcl)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(FLOW_COMMON) flow/place.tcl flow/place_resize.tcl $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS = $(STAMPS)/place.sha $(FLOW_COMMON) flow/cts.tcl flow/cts_pre.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sha $(FLOW_COMMON) flow/global_route.tcl flow/route_post.tcl
ECO_INPUTS = $(STAMPS)/route.sha $(FLOW_COMMON) flow/eco.tcl
FINAL_INPUTS = $(STAMPS)/eco.sha $(FLOW_COMMON) flow/final_report.tcl

# $(call stamp,FILES,COMMAND): the hash of the names and contents of FILES and
# of the stage's command line, into the target only if it differs
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(1)'; echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CMD))
$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(ORFS))
$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(ORFS))
$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(ORFS))
$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ORFS))
$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(ORFS))
$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(ORFS))

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(SYNTH_CMD) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(LOGS)/synth.log

# Equivalence of the last synthesized netlist with the RTL
# It reads the netlist as it stands and never starts synthesis.
eqcheck:
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing"; exit 1; }
	$(call EQCHECK_RUN,$(SYNTH_NETLIST),$(BUILD)/synth_stages,$(EQCHECK_DIR))

# Floorplan: macros, pins, taps, grid and the scan swap
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global and detailed placement with setup repair
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global and detailed routing
route: $(RESULTS)/5_2_route.odb
# flow/route_post.tcl keeps a route with open nets, for its faults to be counted
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(ORFS) POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/flow/route_post.tcl do-5_1_grt do-5_2_route

# ECO on the routed database (flow/eco.tcl), then the fill cells
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, netlist, DEF and GDS
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	@# The final report extracts parasitics, which a route with shorts stops;
	@# the final database and DEF are written ahead of that, and sign-off
	@# extracts and judges on its own
	$(ORFS) PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/final_report.tcl do-finish || { test -f $(RESULTS)/6_final.odb && \
	  echo "final: the final report stopped (see $(BUILD)/orfs/logs/asap7/rse/base/6_report.log); the final database stands"; }
	$(ORFS) do-gds
	$(MAKE) def STAGE=6_final

# Layouts as DEF, for OpenROAD and sign-off, and timing at SS of a saved stage
# These read a stage as it stands and never start the flow.
STAGE ?= 3_place
def:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(LOGS)
	LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_DEF=$(BUILD)/$(STAGE).def \
	  $(call LAYOUT_SCRIPT,flow/write_def.tcl,$(LOGS)/def_$(STAGE).log)

place-report:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(LOGS)
	LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_SDC=$(RESULTS)/$(STAGE).sdc \
	  REPORT=$(BUILD)/reports/timing_$(STAGE).txt PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(call LAYOUT_SCRIPT,flow/report_timing.tcl,$(LOGS)/timing_$(STAGE).log)
	@grep -E '^(wns|tns|whs|ths|cells)' $(BUILD)/reports/timing_$(STAGE).txt

# Pictures of a saved stage: placement density and estimated congestion
# (doc/layout_place.png and doc/congestion_place.png are copies of these)
picture: def
	for heat in density rudy; do \
	  LAYOUT_DEF=$(BUILD)/$(STAGE).def PNG=$(BUILD)/$(STAGE)_$$heat.png HEAT=$$heat QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/picture.tcl > $(LOGS)/picture_$$heat.log 2>&1 || exit 1; \
	done

# Whole sign-off of a final layout, one run at a time (about an hour with -j 8)
signoff:
	@test -f $(BUILD)/6_final.def || { echo "$(BUILD)/6_final.def is missing"; exit 1; }
	signoff run signoff/rse.toml -j 8 -D build=$(BUILD) --out $(BUILD)/signoff_full

# Constraints and taps of the placed design, in both modes
early: def
	signoff run signoff/rse.toml --early $(BUILD)/$(STAGE).def --out $(BUILD)/signoff_early

# Floorplan and scan targets of the placed design
check-layout:
	$(MAKE) def STAGE=2_floorplan
	$(MAKE) def STAGE=3_place
	LAYOUT_DEF=$(BUILD)/3_place.def UTIL_DEF=$(BUILD)/2_floorplan.def MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -exit flow/check_layout.tcl > $(LOGS)/check_layout.log 2>&1 || { grep FAIL $(LOGS)/check_layout.log; exit 1; }
	@grep -c 'check_layout: ok' $(LOGS)/check_layout.log

model:
	$(MAKE) -C model

bench:
	@test -x tests/run_bench.sh || { echo "tests/run_bench.sh is missing"; exit 1; }
	tests/run_bench.sh

# Negative slack of the placed design must be listed in signoff/pending
slack-gate: place-report
	tests/slack_gate.sh $(BUILD)/reports/timing_$(STAGE).txt

# Continuous integration: the flow goes as far as placement, the stage that
# the layout has reached so far
ci:
	signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) reset-x reset-x-mutant
	$(MAKE) synth
	$(MAKE) eqcheck
	$(MAKE) reset-x-netlist
	$(MAKE) place
	$(MAKE) scan-enable STAGE=3_place
	$(MAKE) scan-shift STAGE=3_place
	$(MAKE) scan-shift-case STAGE=3_place
	$(MAKE) slack-gate STAGE=3_place
	$(MAKE) early STAGE=3_place
	$(MAKE) check-layout

clean:
	rm -rf $(BUILD)

FORCE:

# Final drop
include eco/final.mk
