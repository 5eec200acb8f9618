# Final revision laid out in the base floorplan, included by the root Makefile

.PHONY: frozen-compare frozen-compare-case

REVISION ?= base
BASE_BUILD ?= build/flow
MACRO_MASTERS = fakeram7_256x256,fakeram7_64x256,fakeram_256x128

ifeq ($(REVISION),final)
BASE_FLOORPLAN_DEF := $(BUILD)/base_floorplan.def
REVISION_FLOORPLAN_INPUTS = $(BASE_FLOORPLAN_DEF) flow/base_floorplan_def.py \
  $(addprefix flow/,final_supplies.tcl final_tracks.tcl final_macros.tcl final_pdn.tcl)
FINAL_STATION_MATCH ?= $(PROJECT_ROOT)/flow/clock_match_final.txt
# The window scheduler's sequencer registers in the capture tap of the
# queue's paths take their clock late, from a BUFx2 (LVT) for about seven of
# them (flow/clock_stations.tcl): those paths start at the earliest tap and
# end at the tap that holds the latest register, so that no matching stage
# could move them.
FINAL_LATE_FLOPS ?= u_win_sched.seq_beats* u_win_sched.seq_col_enable* u_win_sched.seq_error* u_win_sched.seq_group* u_win_sched.seq_phase* u_win_sched.seq_rows*
FINAL_LATE_CELL ?= BUFx2_ASAP7_75t_L
FINAL_LATE_GROUP ?= 7
# The head entry of the queue, whose gates launch those paths, takes its
# clock from a BUFx12f (SLVT) of its own on its tap, ahead of the mid buffers.
FINAL_EARLY_GATES ?= u_win_sched.g_queue[0].u_gate.*
FINAL_EARLY_CELL ?= BUFx12f_ASAP7_75t_SL
# Of those, the copy whose sixteen registers launch the worst paths is an
# ICGx4DC (SLVT), about 6 ps faster than the ICGx4 into their load.
FINAL_FAST_GATES ?= u_win_sched.g_queue[0].u_gate.u_icg_copy2
FINAL_FAST_GATE_CELL ?= ICGx4DC_ASAP7_75t_SL
ORFS_ARGS += FLOORPLAN_DEF=$(PROJECT_ROOT)/$(BASE_FLOORPLAN_DEF) DIE_AREA= CORE_AREA= FOOTPRINT_TCL= \
  PRE_FLOORPLAN_TCL=$(PROJECT_ROOT)/flow/final_supplies.tcl \
  MAKE_TRACKS=$(PROJECT_ROOT)/flow/final_tracks.tcl \
  MACRO_PLACEMENT_TCL=$(PROJECT_ROOT)/flow/final_macros.tcl \
  PDN_TCL=$(PROJECT_ROOT)/flow/final_pdn.tcl \
  CLOCK_STATION_MATCH=$(FINAL_STATION_MATCH) \
  CLOCK_LATE_FLOPS='$(FINAL_LATE_FLOPS)' CLOCK_LATE_CELL=$(FINAL_LATE_CELL) \
  CLOCK_LATE_GROUP=$(FINAL_LATE_GROUP) \
  CLOCK_EARLY_GATES='$(FINAL_EARLY_GATES)' CLOCK_EARLY_CELL=$(FINAL_EARLY_CELL) \
  CLOCK_FAST_GATES='$(FINAL_FAST_GATES)' CLOCK_FAST_GATE_CELL=$(FINAL_FAST_GATE_CELL)

# The base's floorplan, as its own build has it
$(BASE_BUILD)/2_floorplan.def: FORCE
	$(MAKE) floorplan def STAGE=2_floorplan BUILD=$(BASE_BUILD) REVISION=base

$(BASE_FLOORPLAN_DEF): $(BASE_BUILD)/2_floorplan.def flow/base_floorplan_def.py
	@mkdir -p $(BUILD)
	python3 flow/base_floorplan_def.py $< $(MACRO_MASTERS) $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endif

# Outline, pins, memories and power grid of a final layout against the base's
FROZEN_DEF ?= $(BUILD)/6_final.def
frozen-compare:
	python3 tests/compare_frozen.py $(BASE_BUILD)/6_final.def $(FROZEN_DEF) $(MACRO_MASTERS)

# Bad input: one memory moved by one site must fail the comparison
frozen-compare-case:
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/move_macro.py $(FROZEN_DEF) $(BUILD)/cases/macro_moved.def
	@if python3 tests/compare_frozen.py $(BASE_BUILD)/6_final.def $(BUILD)/cases/macro_moved.def $(MACRO_MASTERS) \
	    > $(BUILD)/cases/macro_moved.log 2>&1; then echo "macro_moved: passed, a failure was expected"; exit 1; fi
	@grep -F 'FAIL memory' $(BUILD)/cases/macro_moved.log
