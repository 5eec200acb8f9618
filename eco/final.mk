# Final drop: the patches in eco/ on a copy of the base sources
# Included by the root Makefile after BUILD is set. The base's rtl/, tb/ and
# model/ are never changed, so make still rebuilds the base from them.

FINAL_BUILD := $(BUILD)/final
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
FINAL_BASE_FILES := $(shell find rtl tb model -type f 2>/dev/null)
FINAL_EQCHECK_DIR := $(shell realpath -m $(FINAL_BUILD))/eqcheck
FINAL_ROOT := $(abspath $(FINAL_BUILD))

.PHONY: final-sources final-synth final-eqcheck final-hint-test final-hint-mutants final-bench-base

# Patched copy
# Patches must apply exactly (no fuzz), so a change in the base stops here.
final-sources: $(FINAL_BUILD)/applied
$(FINAL_BUILD)/applied: $(FINAL_PATCHES) $(FINAL_BASE_FILES)
	rm -rf $(FINAL_BUILD)/rtl $(FINAL_BUILD)/tb $(FINAL_BUILD)/model
	mkdir -p $(FINAL_BUILD)/logs
	cp -r rtl tb model $(FINAL_BUILD)/
	for patch in $(FINAL_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL_BUILD) < $$patch || exit 1; \
	done
	sed -e 's:#.*$$::' -e 's:^ *::' -e '/^$$/d' -e 's:^:$(FINAL_ROOT)/:' $(FINAL_BUILD)/rtl/files.f > $(FINAL_BUILD)/files.f
	touch $@

# Synthesis of the drop, as the base is synthesized
final-synth: $(FINAL_BUILD)/synth.v
$(FINAL_BUILD)/synth.v: SYNTH_NETLIST = $(FINAL_BUILD)/synth.v
$(FINAL_BUILD)/synth.v: RTL_FILE_LIST = $(FINAL_BUILD)/files.f
$(FINAL_BUILD)/synth.v: override BUILD = $(FINAL_BUILD)
$(FINAL_BUILD)/synth.v: $(FINAL_BUILD)/applied tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
	rm -rf $(FINAL_BUILD)/synth_stages
	$(SYNTH_CMD) > $(FINAL_BUILD)/logs/synth.log 2>&1 || { tail -20 $(FINAL_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(FINAL_BUILD)/reports/synth_results.txt

# Equivalence of the drop's netlist with the patched RTL
# It reads the netlist as it stands and never starts synthesis.
final-eqcheck: RTL_FILE_LIST = $(FINAL_BUILD)/files.f
final-eqcheck:
	@test -f $(FINAL_BUILD)/synth.v || { echo "$(FINAL_BUILD)/synth.v is missing"; exit 1; }
	$(call EQCHECK_RUN,$(FINAL_BUILD)/synth.v,$(FINAL_BUILD)/synth_stages,$(FINAL_EQCHECK_DIR))

# Directed test of the hint unit
final-hint-test: $(FINAL_BUILD)/applied
	printf '%s\n' $(FINAL_ROOT)/rtl/rse_pkg.sv $(FINAL_ROOT)/rtl/hint_unit.sv $(FINAL_ROOT)/tb/hint_unit_tb.sv > $(FINAL_BUILD)/hint_test.f
	tools/simulate.sh $(FINAL_BUILD)/hint_test.f hint_unit_tb 1 > $(FINAL_BUILD)/logs/hint_test.log 2>&1 || \
	  { grep -E 'MISS|HINT TEST' $(FINAL_BUILD)/logs/hint_test.log | head -20; exit 1; }
	@grep -E '^(FIGURE|HINT)' $(FINAL_BUILD)/logs/hint_test.log

# Each mutant of the hint unit must fail the directed test: negation in 14
# bits, a 3-bit candidate count, and scaling before negation
final-hint-mutants: $(FINAL_BUILD)/applied
	for mutant in $(FINAL_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  dir=$(FINAL_ROOT)/mutants/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(FINAL_BUILD)/rtl $(FINAL_BUILD)/tb $$dir/; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$dir < $$mutant || exit 1; \
	  printf '%s\n' $$dir/rtl/rse_pkg.sv $$dir/rtl/hint_unit.sv $$dir/tb/hint_unit_tb.sv > $$dir/files.f; \
	  if tools/simulate.sh $$dir/files.f hint_unit_tb 1 > $$dir/test.log 2>&1; then \
	    echo "$$name: the directed test passes, so it misses this mutant"; exit 1; \
	  fi; \
	  grep -q 'HINT TEST FAIL' $$dir/test.log || { echo "$$name: the test did not finish"; tail -5 $$dir/test.log; exit 1; }; \
	  echo "$$name: fails as it must"; \
	  grep -m 3 '^MISS' $$dir/test.log; \
	done

# The base's own testbench on the patched RTL, with every picture's
# second-list distance at 0, so the hints must be the base's
BENCH_FILTER ?=
final-bench-base: $(FINAL_BUILD)/applied
	rm -rf $(FINAL_BUILD)/base_bench
	mkdir -p $(FINAL_BUILD)/base_bench/tests
	cp -r $(FINAL_BUILD)/rtl tb $(FINAL_BUILD)/base_bench/
	cp tests/run_bench.sh $(FINAL_BUILD)/base_bench/tests/
	cp design.json $(FINAL_BUILD)/base_bench/
	grep -q 'p.dist_l1 = distance + 1;' $(FINAL_BUILD)/base_bench/tb/rse_tb.sv || { echo "the testbench's dist_l1 line has moved"; exit 1; }
	sed -i 's/p.dist_l1 = distance + 1;/p.dist_l1 = 0;/' $(FINAL_BUILD)/base_bench/tb/rse_tb.sv
	$(FINAL_BUILD)/base_bench/tests/run_bench.sh $(BENCH_FILTER)
