# Final drop: the patches in eco/ on a copy of the base sources
# Included by the root Makefile. The base's rtl/, tb/ and model/ are never
# changed, so make still rebuilds the base from them. The final revision's
# build (BUILD=build/final REVISION=final) holds the patched copy in src/,
# and synthesis, equivalence and the layout read it from there.

FINAL_SRC := $(BUILD)/src
FINAL_ROOT := $(abspath $(FINAL_SRC))
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
FINAL_BASE_FILES := $(shell find rtl tb model -type f 2>/dev/null)

ifeq ($(REVISION),final)
RTL_FILE_LIST := $(FINAL_SRC)/files.f
endif

.PHONY: final-sources final-hint-test final-hint-mutants final-bench-base final-bench

# Patched copy
# Patches must apply exactly (no fuzz), so a change in the base stops here.
final-sources: $(FINAL_SRC)/files.f
$(FINAL_SRC)/files.f: $(FINAL_PATCHES) $(FINAL_BASE_FILES) eco/design_final.py design.json
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)/logs
	cp -r rtl tb model $(FINAL_SRC)/
	for patch in $(FINAL_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_final.py $(FINAL_SRC)
	sed -e 's:#.*$$::' -e 's:^ *::' -e '/^$$/d' -e 's:^:$(FINAL_ROOT)/:' $(FINAL_SRC)/rtl/files.f > $@

# Directed test of the hint unit
final-hint-test: $(FINAL_SRC)/files.f
	printf '%s\n' $(FINAL_ROOT)/rtl/rse_pkg.sv $(FINAL_ROOT)/rtl/hint_unit.sv $(FINAL_ROOT)/tb/hint_unit_tb.sv > $(FINAL_SRC)/hint_test.f
	tools/simulate.sh $(FINAL_SRC)/hint_test.f hint_unit_tb 1 > $(FINAL_SRC)/logs/hint_test.log 2>&1 || \
	  { grep -E 'MISS|HINT TEST' $(FINAL_SRC)/logs/hint_test.log | head -20; exit 1; }
	@grep -E '^(FIGURE|HINT)' $(FINAL_SRC)/logs/hint_test.log

# Each mutant of the hint unit must fail the directed test: negation in 14
# bits, a 3-bit candidate count, and scaling before negation
final-hint-mutants: $(FINAL_SRC)/files.f
	for mutant in $(FINAL_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  dir=$(abspath $(BUILD))/mutants/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/tb $$dir/; \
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
final-bench-base: $(FINAL_SRC)/files.f
	rm -rf $(BUILD)/base_bench
	mkdir -p $(BUILD)/base_bench/tests
	cp -r $(FINAL_SRC)/rtl tb $(BUILD)/base_bench/
	cp tests/run_bench.sh $(BUILD)/base_bench/tests/
	cp design.json $(BUILD)/base_bench/
	grep -q 'p.dist_l1 = distance + 1;' $(BUILD)/base_bench/tb/rse_tb.sv || { echo "the testbench's dist_l1 line has moved"; exit 1; }
	sed -i 's/p.dist_l1 = distance + 1;/p.dist_l1 = 0;/' $(BUILD)/base_bench/tb/rse_tb.sv
	$(BUILD)/base_bench/tests/run_bench.sh $(BENCH_FILTER)

# The drop's testbench on the drop's RTL: the base's runs and the second-list
# runs that the final revision's sign-off configuration adds
final-bench: $(FINAL_SRC)/files.f
	rm -rf $(BUILD)/bench
	mkdir -p $(BUILD)/bench/tests
	cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/tb $(BUILD)/bench/
	cp tests/run_bench.sh $(BUILD)/bench/tests/
	python3 eco/bench_runs.py design.json signoff/rse_final.toml > $(BUILD)/bench/design.json
	$(BUILD)/bench/tests/run_bench.sh $(BENCH_FILTER)
