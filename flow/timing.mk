# Routed timing by corner, included by the root Makefile

.PHONY: routed-timing

# Setup and hold of a saved routed stage in both modes at each corner, on the
# router's extraction (flow/extract.tcl, as the ECO stage extracts), or on a
# SPEF when one is given (sign-off's, to compare); the timing runs in
# OpenROAD's timer on the stage's DEF (flow/routed_timing.tcl).
# $(BUILD)/reports/routed_timing_STAGE.txt has one line a mode and corner:
#   MODE CORNER wns WNS tns TNS whs WHS ths THS
# in ps, where wns and whs are the worst setup and hold slack (negative when
# missed) and tns and ths the sums of the missed ones. A corner whose figures
# cannot be computed fails the target and leaves no file.
TIMING_CORNERS ?= SS FF TT
TIMING_REPORT = $(BUILD)/reports/routed_timing_$(STAGE).txt
PARASITICS = $(if $(SPEF),$(SPEF),$(BUILD)/$(STAGE).spef)

# Each corner has a session of its own, as at sign-off: with several corners
# loaded, the port budgets took another reference register, and setup at SS
# moved by 1 ps (run 028).
routed-timing:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@test -z "$(SPEF)" || test -f "$(SPEF)" || { echo "$(SPEF) is missing"; exit 1; }
	@$(MAKE) --no-print-directory def STAGE=$(STAGE)
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(TIMING_REPORT) $(TIMING_REPORT).* $(BUILD)/reports/routed_paths_$(STAGE).txt $(if $(SPEF),,$(PARASITICS))
	@if [ -z "$(SPEF)" ]; then \
	  echo "routed timing: extraction, log $(LOGS)/routed_timing_$(STAGE)_extract.log"; \
	  LAYOUT_ODB=$(RESULTS)/$(STAGE).odb SPEF_OUT=$(PARASITICS) \
	    $(call LAYOUT_SCRIPT,flow/extract.tcl,$(LOGS)/routed_timing_$(STAGE)_extract.log) || \
	    { grep -E '^Error' $(LOGS)/routed_timing_$(STAGE)_extract.log; exit 1; }; \
	fi
	@for mode in func shift; do for corner in $(TIMING_CORNERS); do \
	  spef=$(PARASITICS); \
	  log=$(LOGS)/routed_timing_$(STAGE)_$${mode}_$$corner.log; \
	  echo "routed timing: $$mode $$corner, log $$log"; \
	  LAYOUT_DEF=$(BUILD)/$(STAGE).def TIMING_MODE=$$mode TIMING_CORNERS=$$corner \
	    SPEF=$$spef SPEF_OUT=$(PARASITICS) PROJECT_ROOT=$(PROJECT_ROOT) \
	    REPORT=$(TIMING_REPORT).part PATHS=$(BUILD)/reports/routed_paths_$(STAGE).txt \
	    openroad -no_init -threads $(TOOL_THREADS) -exit flow/routed_timing.tcl > $$log 2>&1 || { grep -E '^Error' $$log; exit 1; }; \
	  cat $(TIMING_REPORT).part >> $(TIMING_REPORT).new; \
	done; done
	@mv $(TIMING_REPORT).new $(TIMING_REPORT)
	@rm -f $(TIMING_REPORT).part
	@cat $(TIMING_REPORT)

# Bad inputs: an unrouted stage, and a SPEF that lacks one net's wires. The
# second case removes the final stage's report, as any failed run does.
.PHONY: routed-timing-cases
routed-timing-cases:
	@test -f $(BUILD)/6_final.spef || { echo "$(BUILD)/6_final.spef is missing: run make routed-timing STAGE=6_final first"; exit 1; }
	@mkdir -p $(CASES)
	awk '/^\*D_NET \*1 /{skip=1} skip&&/^\*END/{skip=0; next} !skip' $(BUILD)/6_final.spef > $(CASES)/one_net_bare.spef
	$(call expect_failure,routed_unrouted,extraction failed,$(MAKE) routed-timing STAGE=3_place TIMING_CORNERS=SS)
	$(call expect_failure,routed_bare_net,1 connected drivers have no parasitics,$(MAKE) routed-timing STAGE=6_final TIMING_CORNERS=SS SPEF=$(CASES)/one_net_bare.spef)
	@for stage in 3_place 6_final; do test ! -f $(BUILD)/reports/routed_timing_$$stage.txt || { echo "$$stage: a report was left"; exit 1; }; done
	@echo "2 passed, 0 failed"
