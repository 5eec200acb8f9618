# Gates of a routed build, the CI jobs and the steps of make signoff,
# included by the root Makefile

FINAL_STAGE = 6_final
FLOW_REPORTS = $(BUILD)/orfs/reports/asap7/rse/base
FLOW_LOGS = $(BUILD)/orfs/logs/asap7/rse/base
SIGNOFF_JOBS ?= 4

# A job's own make runs one step at a time and stops at its first error,
# whatever -j and -k the parent was given: the flow's steps must not overlap.
STEP = $(MAKE) -j1 -S

.PHONY: route-gate routed-slack-gate gate-cases

# Violations and open nets that the router reported
route-gate:
	tests/route_gate.sh $(FLOW_REPORTS) $(FLOW_LOGS)

# Negative slack of the routed layout at SS and FF must be listed in signoff/pending
routed-slack-gate:
	$(STEP) routed-timing STAGE=$(FINAL_STAGE)
	tests/slack_gate.sh --routed $(BUILD)/reports/routed_timing_$(FINAL_STAGE).txt

# Bad inputs of the two gates: each must fail, and with its own message
gate-cases:
	@mkdir -p $(CASES)
	@tests/slack_gate.sh --routed tests/cases/routed_timing_028.txt > $(CASES)/slack_met.log 2>&1 || \
	  { cat $(CASES)/slack_met.log; echo "slack_met: failed, a pass was expected"; exit 1; }
	@echo "slack_met: passed as expected"
	$(call expect_failure,slack_unlisted,rse_routed_whs_func_FF is not in,tests/slack_gate.sh --routed tests/cases/routed_timing_hold_miss.txt)
	@rm -rf $(CASES)/route_violations $(CASES)/route_open
	@mkdir -p $(CASES)/route_violations/reports $(CASES)/route_violations/logs
	@cp tests/cases/route_violations.rpt $(CASES)/route_violations/reports/5_route_drc.rpt
	@: > $(CASES)/route_violations/logs/5_2_route.log
	@echo "before wns 0.0 tns 0.0 whs 1.0 ths 0.0" > $(CASES)/route_violations/reports/5_3_eco.txt
	$(call expect_failure,route_violations,FAIL 2 violations in,tests/route_gate.sh \
	  $(CASES)/route_violations/reports $(CASES)/route_violations/logs)
	@mkdir -p $(CASES)/route_open/reports $(CASES)/route_open/logs
	@: > $(CASES)/route_open/reports/5_route_drc.rpt
	@echo "route_post: the route leaves open nets; saved with its faults" > $(CASES)/route_open/logs/5_2_route.log
	@echo "no ECO: the route leaves open nets" > $(CASES)/route_open/reports/5_3_eco.txt
	$(call expect_failure,route_open,detailed routing left open nets,tests/route_gate.sh \
	  $(CASES)/route_open/reports $(CASES)/route_open/logs)

# CI jobs
# Each is one node of the graph that make ci runs with -j and -k; the
# function checks and the four-state tests run beside the layout.
CI_JOBS = ci-function ci-directed ci-reset ci-equiv ci-reset-netlist ci-placed ci-route-gate ci-layout-signoff \
          ci-early ci-routed-slack ci-scan-shift ci-scan-case ci-reset-final ci-equiv-final ci-check-layout \
          ci-gate-cases ci-final-equiv ci-final-bench ci-final-hint ci-final-gates
.PHONY: ci-jobs ci-synth ci-place ci-final ci-final-netlist ci-final-sources $(CI_JOBS)
ci-jobs: $(CI_JOBS)

ci-function:
	signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci

ci-directed:
	$(STEP) directed

# The reset tests share their cell models' folder, so they run in turn
ci-reset:
	$(STEP) reset-x reset-x-mutant
ci-reset-netlist: ci-reset ci-synth
	$(STEP) reset-x-netlist

ci-synth:
	$(STEP) synth
ci-equiv: ci-synth
	$(STEP) equiv

ci-place: ci-synth
	$(STEP) place
ci-placed: ci-place
	$(STEP) scan-enable STAGE=3_place

ci-final: ci-place
	$(STEP) final
ci-route-gate: ci-final
	$(STEP) route-gate
ci-layout-signoff: ci-final
	signoff run signoff/rse.toml --only placement,macros,grid,routing -j $(SIGNOFF_JOBS) \
	  -D build=$(BUILD) --out $(BUILD)/signoff_ci_layout
ci-early: ci-final
	signoff run signoff/rse.toml --early $(BUILD)/$(FINAL_STAGE).def --out $(BUILD)/signoff_early
ci-routed-slack: ci-final
	$(STEP) routed-slack-gate
ci-check-layout: ci-final
	$(STEP) check-layout CHECK_STAGE=$(FINAL_STAGE)
ci-gate-cases:
	$(STEP) gate-cases

# The final netlist is written once, ahead of the jobs that read it
ci-final-netlist: ci-final
	$(STEP) scan-netlist STAGE=$(FINAL_STAGE)
ci-scan-shift: ci-final-netlist
	$(STEP) scan-shift STAGE=$(FINAL_STAGE)
ci-scan-case: ci-final-netlist
	$(STEP) scan-shift-case STAGE=$(FINAL_STAGE)
ci-reset-final: ci-final-netlist ci-reset-netlist
	$(STEP) reset-x-final
ci-equiv-final: ci-final-netlist ci-equiv
	$(STEP) equiv-final

# The final revision: the patches applied, its synthesis and equivalence,
# its bench and the hint unit's directed test and mutants beside the base's
# jobs, then its layout in the base's floorplan once the base is placed, with
# the frozen comparison and the router and slack gates
FINAL_CI = $(STEP) BUILD=$(FINAL_BUILD_DIR) REVISION=final BASE_BUILD=$(BUILD)
ci-final-sources:
	$(FINAL_CI) final-sources
ci-final-equiv: ci-final-sources
	$(FINAL_CI) synth equiv
ci-final-bench: ci-final-sources
	$(FINAL_CI) final-bench
ci-final-hint: ci-final-sources
	$(FINAL_CI) final-hint-test final-hint-mutants
ci-final-gates: ci-final-equiv ci-final
	$(FINAL_CI) final frozen-compare route-gate routed-slack-gate

# Sign-off steps
# $(call verdict,NAME,COMMAND): runs COMMAND with its output in
# $(SIGNOFF_LOGS)/NAME.log and adds its verdict to the summary; it never stops
# the recipe, so every step runs
SIGNOFF_LOGS = $(BUILD)/signoff_steps
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt
define verdict
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$(1): running, log in $(SIGNOFF_LOGS)/$(1).log"
	@if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	  echo "PASS  $(1)" | tee -a $(SIGNOFF_SUMMARY); \
	else \
	  echo "FAIL  $(1)  (exit $$?, see $(SIGNOFF_LOGS)/$(1).log)" | tee -a $(SIGNOFF_SUMMARY); \
	fi
endef

# The base revision from a clean checkout: synthesis, layout through the ECO
# and final stages to GDS, the whole sign-off run, then the project's own
# scripts on the final layout. The clock report reads the SS parasitics that
# the sign-off run extracted. The whole runs record their figures in
# runs/signoff.csv, which a release commits.
.PHONY: signoff-base signoff-base-scripts signoff-summary
signoff-base:
	@rm -f $(SIGNOFF_LOGS)/base_*.log
	$(call verdict,base_layout,$(STEP) final)
	$(call verdict,base_signoff,signoff run signoff/rse.toml -j 8 --record -D build=$(BUILD) --out $(BUILD)/signoff_full && \
	  grep '^SIGNOFF ' $(SIGNOFF_LOGS)/base_signoff.log | tail -1 | grep -q '^SIGNOFF PASS')
	$(MAKE) signoff-base-scripts

signoff-base-scripts:
	$(call verdict,base_clock_report,$(STEP) clock-report CLOCK_STAGE=$(FINAL_STAGE) SPEF=$(BUILD)/signoff_full/parasitics/SS.spef)
	$(call verdict,base_layout_check,$(STEP) check-layout CHECK_STAGE=$(FINAL_STAGE))
	$(call verdict,base_scan_shift,$(STEP) scan-shift STAGE=$(FINAL_STAGE))
	$(call verdict,base_reset_x,$(STEP) reset-x-final)

# One line a verdict; no verdict at all fails too
signoff-summary:
	@echo "Sign-off summary ($(BUILD))"
	@test -s $(SIGNOFF_SUMMARY) || { echo "FAIL  no step gave a verdict"; exit 1; }
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# The final revision from the same checkout, in its own build beside the
# base's and laid out in the base's floorplan (flow/final.mk). Its steps add
# the comparison of outline, pins, memories and grid with the base's layout.
# The base's final layout is built first (nothing to do after signoff-base),
# since the frozen checks read it: make signoff REVISIONS=final stands alone.
FINAL_BUILD_DIR ?= build/final
.PHONY: signoff-final signoff-final-steps
signoff-final:
	$(MAKE) signoff-final-steps BUILD=$(FINAL_BUILD_DIR) REVISION=final BASE_BUILD=$(BUILD) \
	  SIGNOFF_SUMMARY=$(abspath $(SIGNOFF_SUMMARY))

signoff-final-steps:
	@rm -f $(SIGNOFF_LOGS)/final_*.log
	$(call verdict,final_base_layout,$(STEP) final BUILD=$(BASE_BUILD) REVISION=base)
	$(call verdict,final_layout,$(STEP) final)
	$(call verdict,final_signoff,signoff run signoff/rse_final.toml -j 8 --record -D build=$(BUILD) -D base=$(BASE_BUILD) \
	  --out $(BUILD)/signoff_full && grep '^SIGNOFF ' $(SIGNOFF_LOGS)/final_signoff.log | tail -1 | grep -q '^SIGNOFF PASS')
	$(call verdict,final_frozen,$(STEP) frozen-compare)
	$(call verdict,final_clock_report,$(STEP) clock-report CLOCK_STAGE=$(FINAL_STAGE) SPEF=$(BUILD)/signoff_full/parasitics/SS.spef)
	$(call verdict,final_layout_check,$(STEP) check-layout CHECK_STAGE=$(FINAL_STAGE))
	$(call verdict,final_scan_shift,$(STEP) scan-shift STAGE=$(FINAL_STAGE))
	$(call verdict,final_reset_x,$(STEP) reset-x-final)
