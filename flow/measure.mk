# Layout measurements against the specification's targets, included by the root Makefile

.PHONY: clock-report clock-match measure-cases ir-estimate

# Insertion delay and skew of a built tree at SS, from a SPEF when given,
# else from wires estimated on placement
CLOCK_STAGE ?= 4_cts
SPEF ?=
clock-report:
	$(MAKE) def STAGE=$(CLOCK_STAGE)
	@mkdir -p $(BUILD)/reports
	LAYOUT_DEF=$(BUILD)/$(CLOCK_STAGE).def SPEF=$(SPEF) \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl > $(BUILD)/reports/clock_$(CLOCK_STAGE).txt 2>&1; \
	  status=$$?; grep -E '^clock_report: (ok|FAIL|[a-z_]+: [0-9]+ (register|sinks)|[a-z_]+: no )' $(BUILD)/reports/clock_$(CLOCK_STAGE).txt; exit $$status

# Matching stages for the next layout of a revision (flow/clock_match.py),
# from the clock and stage reports at SS and FF and the setup paths at SS of
# the built layout, on the ECO stage's extraction; MATCH_NOW is the file the
# layout was built with. Writes $(BUILD)/match/match.txt, which becomes
# flow/clock_match_REVISION.txt under a header that names the run.
MATCH_NOW ?= flow/clock_match_$(REVISION).txt
clock-match:
	$(MAKE) def STAGE=6_final
	@mkdir -p $(BUILD)/match
	@for corner in SS FF; do \
	  LAYOUT_DEF=$(BUILD)/6_final.def SPEF=$(RESULTS)/5_3_eco.spef CORNER=$$corner \
	    openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl > $(BUILD)/match/clock_$$corner.txt 2>&1 & \
	  LAYOUT_DEF=$(BUILD)/6_final.def SPEF=$(RESULTS)/5_3_eco.spef CORNER=$$corner \
	    openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_stages.tcl > $(BUILD)/match/stages_$$corner.txt 2>&1 & \
	done; \
	LAYOUT_DEF=$(BUILD)/6_final.def SPEF=$(RESULTS)/5_3_eco.spef \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_paths.tcl > $(BUILD)/match/paths_SS.txt 2>&1; \
	status=$$?; wait; exit $$status
	python3 flow/clock_match.py $(BUILD)/match/clock_SS.txt $(BUILD)/match/clock_FF.txt \
	  $(BUILD)/match/stages_SS.txt $(BUILD)/match/stages_FF.txt $(MATCH_NOW) \
	  --paths $(BUILD)/match/paths_SS.txt > $(BUILD)/match/match.txt
	@grep -E '^# (SS|FF|for)' $(BUILD)/match/match.txt

# Bad inputs: every case must fail, and with its own message
CASES := $(BUILD)/cases
# $(call expect_failure,NAME,MESSAGE,COMMAND)
define expect_failure
	@if $(3) > $(CASES)/$(1).log 2>&1; then echo "$(1): passed, a failure was expected"; exit 1; fi
	@grep -qF '$(2)' $(CASES)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 $(CASES)/$(1).log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -F '$(2)' $(CASES)/$(1).log | head -1)"
endef

measure-cases:
	$(MAKE) def STAGE=$(CLOCK_STAGE)
	$(MAKE) def STAGE=3_place
	$(MAKE) def STAGE=2_floorplan
	@mkdir -p $(CASES)
	LAYOUT_DEF=$(BUILD)/$(CLOCK_STAGE).def BAD_DEF=$(CASES)/clock_slow_leaf.def \
	  openroad -no_init -exit tests/cases/clock_slow_leaf.tcl > $(CASES)/clock_slow_leaf_def.log 2>&1
	LAYOUT_DEF=$(BUILD)/$(CLOCK_STAGE).def BAD_SPEF=$(CASES)/spef_without_clocks.spef \
	  openroad -no_init -exit tests/cases/spef_without_clocks.tcl > $(CASES)/spef_without_clocks_spef.log 2>&1
	LAYOUT_DEF=$(BUILD)/3_place.def BAD_DEF=$(CASES)/slvt_everywhere.def \
	  openroad -no_init -exit tests/cases/slvt_everywhere.tcl > $(CASES)/slvt_everywhere_def.log 2>&1
	$(call expect_failure,clock_skew,FAIL clk: skew,env LAYOUT_DEF=$(CASES)/clock_slow_leaf.def \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl)
	@grep -qF 'port registers more than' $(CASES)/clock_skew.log || { echo "clock_skew: no port register failure"; exit 1; }
	@echo "clock_skew: $$(grep -F 'port registers more than' $(CASES)/clock_skew.log)"
	$(call expect_failure,clock_insertion,FAIL clk: insertion delay,env LAYOUT_DEF=$(BUILD)/$(CLOCK_STAGE).def INSERTION_MAX=100 \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl)
	@grep -qF 'FAIL clk: memory clock pin' $(CASES)/clock_insertion.log || { echo "clock_insertion: no memory clock pin failure"; exit 1; }
	@echo "clock_insertion: $$(grep -F 'FAIL clk: memory clock pin' $(CASES)/clock_insertion.log | head -1)"
	$(call expect_failure,clock_spef,clock nets have no parasitics,env LAYOUT_DEF=$(BUILD)/$(CLOCK_STAGE).def \
	  SPEF=$(CASES)/spef_without_clocks.spef openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl)
	$(call expect_failure,clock_no_tree,no tree is built,env LAYOUT_DEF=$(BUILD)/3_place.def \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/clock_report.tcl)
	$(call expect_failure,slvt_share,FAIL SLVT share,env LAYOUT_DEF=$(CASES)/slvt_everywhere.def MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -exit flow/check_layout.tcl)
	$(call expect_failure,utilization,FAIL utilization,env CHECK_UTILIZATION_ONLY=1 LAYOUT_DEF=$(BUILD)/2_floorplan.def UTIL_MAX=50 MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -exit flow/check_layout.tcl)
	@echo "6 passed, 0 failed"

# Static drop of a saved stage, an estimate beside sign-off's
IR_STAGE ?= 6_final
ir-estimate:
	$(MAKE) def STAGE=$(IR_STAGE)
	@mkdir -p $(BUILD)/reports
	LAYOUT_DEF=$(BUILD)/$(IR_STAGE).def \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/ir_estimate.tcl > $(BUILD)/reports/ir_$(IR_STAGE).txt 2>&1
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(BUILD)/reports/ir_$(IR_STAGE).txt

# Price of the power measures on a routed layout and its whole sign-off run
# (runs/043-power-price.rst): enable groups and memory clock drivers at SS,
# the memory arrival through a gate, the tree's candidate cells, and the
# tables from sign-off's power and activity folders
POWER_SIGNOFF ?= $(BUILD)/signoff_full
PRICE_DIR = $(BUILD)/reports/power_price
.PHONY: power-price
power-price:
	@test -f $(POWER_SIGNOFF)/parasitics/SS.spef || { echo "$(POWER_SIGNOFF)/parasitics/SS.spef is missing"; exit 1; }
	@mkdir -p $(PRICE_DIR)
	LAYOUT_DEF=$(BUILD)/6_final.def SPEF=$(POWER_SIGNOFF)/parasitics/SS.spef OUT=$(abspath $(PRICE_DIR)) \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/power_price.tcl > $(PRICE_DIR)/groups.log 2>&1
	MEMORIES=$(abspath $(PRICE_DIR))/memories.tsv OUT=$(abspath $(PRICE_DIR)) \
	  openroad -no_init -exit flow/power_gate_price.tcl > $(PRICE_DIR)/gates.log 2>&1
	OUT=$(abspath $(PRICE_DIR)) openroad -no_init -exit flow/power_cell_price.tcl > $(PRICE_DIR)/cells.log 2>&1
	python3 runs/power_price.py $(POWER_SIGNOFF) $(PRICE_DIR) > $(PRICE_DIR)/price.txt
	@echo "power price: $(PRICE_DIR)/price.txt, cells in $(PRICE_DIR)/cell_price.tsv"
