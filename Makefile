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
include tools/equivalence.mk
include tests/reset_x.mk
include tests/scan.mk
include flow/measure.mk
include flow/timing.mk
include tests/signoff.mk
include flow/final.mk
include eco/final.mk
include flow/views.mk

.PHONY: all synth floorplan place cts route eco final signoff def early check-layout place-report slack-gate picture equiv equiv-final model bench directed ci clean FORCE
all: place

# Inputs of each stage
rtl_files = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_FILE_LIST) 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_FILE_LIST) $(rtl_files) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
FLOW_COMMON = flow/config.mk flow/set_rc.tcl tools/tools.mk $(CONSTRAINTS)
FLOORPLAN_SCRIPTS = $(addprefix flow/,floorplan.tcl floorplan_geometry.tcl pins.tcl pdn.tcl post_floorplan.tcl scan_swap.tcl scan_rules.tcl port_regions.tcl reset_region.tcl)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(REVISION_FLOORPLAN_INPUTS)
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(FLOW_COMMON) flow/place.tcl flow/place_resize.tcl $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS = $(STAMPS)/place.sha $(FLOW_COMMON) flow/cts.tcl flow/cts_pre.tcl flow/clock_common.tcl flow/clock_distribution.tcl flow/clock_stations.tcl flow/clock_balance.tcl flow/clock_match_base.txt flow/clock_match_final.txt
ROUTE_INPUTS = $(STAMPS)/cts.sha $(FLOW_COMMON) flow/global_route.tcl flow/route_post.tcl
ECO_INPUTS = $(STAMPS)/route.sha $(FLOW_COMMON) flow/eco.tcl flow/corner_timing.tcl tools/routed_repair.tcl
FINAL_INPUTS = $(STAMPS)/eco.sha $(FLOW_COMMON) flow/final_report.tcl flow/final_timing.tcl flow/corner_timing.tcl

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
equiv:
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing"; exit 1; }
	$(call EQUIV_RUN,$(SYNTH_NETLIST),$(BUILD)/synth_stages,$(EQUIV_DIR))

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
	$(ORFS) PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/final_report.tcl \
	  POST_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/final_timing.tcl do-finish || { test -f $(RESULTS)/6_final.odb && \
	  echo "final: the final report stopped (see $(BUILD)/orfs/logs/asap7/rse/base/6_report.log); the final database stands"; }
	$(ORFS) do-gds
	$(MAKE) def STAGE=6_final

# Equivalence of the final netlist with the synthesized one, scan_en at 0
# Like equiv, it never starts the flow.
FINAL_NETLIST = $(RESULTS)/6_final.v
equiv-final:
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing"; exit 1; }
	@test -f $(FINAL_NETLIST) || { echo "$(FINAL_NETLIST) is missing"; exit 1; }
	$(call EQUIV_FINAL_RUN,$(SYNTH_NETLIST),$(FINAL_NETLIST),$(EQUIV_DIR)_final)

# Layouts as DEF, for OpenROAD and sign-off, and timing at SS of a saved stage
# These read a stage as it stands and never start the flow.
# A DEF newer than its database is kept, so that no check or sign-off run
# reading it sees it rewritten.
STAGE ?= 3_place
def:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(LOGS)
	@if [ $(BUILD)/$(STAGE).def -nt $(RESULTS)/$(STAGE).odb ]; then echo "$(BUILD)/$(STAGE).def is up to date"; else \
	  echo "writing $(BUILD)/$(STAGE).def"; \
	  LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_DEF=$(BUILD)/$(STAGE).def.new \
	    $(call LAYOUT_SCRIPT,flow/write_def.tcl,$(LOGS)/def_$(STAGE).log) && \
	  mv -f $(BUILD)/$(STAGE).def.new $(BUILD)/$(STAGE).def; fi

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

# Sign-off from a clean checkout, one whole sign-off run at a time (about an
# hour with -j 8): each revision of REVISIONS is built and judged by its own
# signoff-NAME steps (tests/signoff.mk), all steps run, and one summary line
# a verdict follows. Any failure fails the target.
REVISIONS = base final
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	-$(MAKE) $(addprefix signoff-,$(REVISIONS))
	@$(MAKE) --no-print-directory signoff-summary

# Constraints and taps of the placed design, in both modes
early: def
	signoff run signoff/rse.toml --early $(BUILD)/$(STAGE).def --out $(BUILD)/signoff_early

# Floorplan and scan targets of the placed or routed design
CHECK_STAGE ?= 3_place
check-layout:
	$(MAKE) def STAGE=2_floorplan
	$(MAKE) def STAGE=$(CHECK_STAGE)
	LAYOUT_DEF=$(BUILD)/$(CHECK_STAGE).def UTIL_DEF=$(BUILD)/2_floorplan.def MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -exit flow/check_layout.tcl > $(LOGS)/check_layout_$(CHECK_STAGE).log 2>&1 || \
	  { grep FAIL $(LOGS)/check_layout_$(CHECK_STAGE).log; exit 1; }
	@grep 'check_layout: ok' $(LOGS)/check_layout_$(CHECK_STAGE).log

model:
	$(MAKE) -C model

bench:
	@test -x tests/run_bench.sh || { echo "tests/run_bench.sh is missing"; exit 1; }
	tests/run_bench.sh

# Directed benches of the core reset release and the refill order
directed:
	tests/run_bench.sh --top reset_release_tb
	tests/run_bench.sh --top refill_order_tb

# Negative slack of the placed design must be listed in signoff/pending
slack-gate: place-report
	tests/slack_gate.sh $(BUILD)/reports/timing_$(STAGE).txt

# Continuous integration: the function checks and the four-state tests beside
# the layout at full size through the clock tree, routing, the ECO stage and the
# final stage; then the router's faults, sign-off's layout groups and its
# early run on the final DEF, slack at SS and FF, the scan and layout checks
# and equivalence of the final netlist. The jobs and their order are in
# tests/signoff.mk; -k lets every job finish and report before CI fails.
CI_PARALLEL ?= 6
ci:
	$(MAKE) -k -j $(CI_PARALLEL) ci-jobs

clean:
	rm -rf $(BUILD)

FORCE:
