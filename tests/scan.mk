# Scan checks of a stitched stage (default 3_place), included by the root
# Makefile after tools/equivalence.mk
include tools/scan.mk

SCAN_NETLIST = $(BUILD)/$(STAGE).v
SCAN_CHAINS = $(RESULTS)/scan_chains.txt

.PHONY: scan-netlist scan-shift scan-shift-case scan-enable scan-enable-case equiv-final-case

# Netlist of the saved stage, without taps, fill and decaps
# One newer than its database is kept, so that jobs reading it side by side
# never see it rewritten.
scan-netlist:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(LOGS)
	@if [ $(SCAN_NETLIST) -nt $(RESULTS)/$(STAGE).odb ]; then echo "$(SCAN_NETLIST) is up to date"; else \
	  echo "writing $(SCAN_NETLIST)"; \
	  LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_NETLIST=$(SCAN_NETLIST).new \
	    $(call LAYOUT_SCRIPT,flow/write_netlist.tcl,$(LOGS)/netlist_$(STAGE).log) && \
	  mv -f $(SCAN_NETLIST).new $(SCAN_NETLIST); fi

# Shift through every chain
scan-shift: scan-netlist
	SIMULATOR='$(SCAN_SHIFT_SIM)' tests/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift

# The same with one link cut: must fail on exactly one chain
scan-shift-case: scan-netlist
	@if SIMULATOR='$(SCAN_SHIFT_SIM)' tests/scan_shift.sh --case tests/cases/scan_cut_link.sed \
	  $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift_case; then \
	  echo "scan-shift-case: the cut chain passed"; exit 1; fi
	@grep -q '^31 passed, 1 failed$$' $(BUILD)/scan_shift_case/sim.log || { echo "scan-shift-case: not one chain failed"; exit 1; }
	@echo "scan-shift-case: the cut chain failed, as it must"

# Depth, fanout and slew at SS of the scan_en tree
scan-enable:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(LOGS)
	LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_SDC=$(RESULTS)/$(STAGE).sdc \
	  REPORT=$(BUILD)/reports/scan_enable_$(STAGE).txt PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(call LAYOUT_SCRIPT,flow/report_scan_enable.tcl,$(LOGS)/scan_enable_$(STAGE).log) || \
	  { grep 'scan_enable:' $(LOGS)/scan_enable_$(STAGE).log; exit 1; }
	@grep -E '^(levels|repeaters|loads|worst)' $(BUILD)/reports/scan_enable_$(STAGE).txt

# The final netlist with D and SI of one scan flop swapped: with scan_en at 0
# the flop loads from the chain, so equiv-final must find a difference
EQUIV_CASE_DIR = $(BUILD)/equiv_final_case
equiv-final-case:
	@test -f $(FINAL_NETLIST) || { echo "$(FINAL_NETLIST) is missing"; exit 1; }
	@mkdir -p $(EQUIV_CASE_DIR)
	sed -f tests/cases/scan_swap_data.sed $(FINAL_NETLIST) > $(EQUIV_CASE_DIR)/final.v
	@if cmp -s $(FINAL_NETLIST) $(EQUIV_CASE_DIR)/final.v; then \
	  echo "equiv-final-case: tests/cases/scan_swap_data.sed changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(EQUIV_CASE_DIR)/final.v \
	  EQUIV_DIR=$(EQUIV_DIR)_case; then \
	  echo "equiv-final-case: the swapped flop passed"; exit 1; fi
	@test "$$(cat $(EQUIV_DIR)_case_final/status)" = 1 || \
	  { echo "equiv-final-case: the check gave no difference, only a failure"; exit 1; }
	@echo "equiv-final-case: the swapped flop failed, as it must"

# The same without the tree: must fail on slew
scan-enable-case:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "$(RESULTS)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(LOGS)
	LAYOUT_ODB=$(RESULTS)/$(STAGE).odb BAD_ODB=$(BUILD)/scan_enable_case.odb PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(call LAYOUT_SCRIPT,tests/cases/scan_enable_unbuffered.tcl,$(LOGS)/scan_enable_case_odb.log)
	@if LAYOUT_ODB=$(BUILD)/scan_enable_case.odb LAYOUT_SDC=$(RESULTS)/$(STAGE).sdc \
	  REPORT=$(BUILD)/reports/scan_enable_case.txt PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(call LAYOUT_SCRIPT,flow/report_scan_enable.tcl,$(LOGS)/scan_enable_case.log); then \
	  echo "scan-enable-case: the unbuffered scan_en passed"; exit 1; fi
	@grep 'scan_enable: FAIL' $(LOGS)/scan_enable_case.log
	@echo "scan-enable-case: the unbuffered scan_en failed, as it must"
