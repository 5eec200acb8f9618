# Equivalence checks, included by the root Makefile after tools.mk
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in: it runs in the real build folder, with copies one folder below.

EQCHECK_THREADS = 4
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv

# Libraries as synthesis reads them
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQCHECK_MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x128, \
  $(EQCHECK_LIB_DIR)/$(macro).lib)
EQCHECK_LIBS = $(strip $(EQCHECK_CELL_LIBS) $(EQCHECK_MACRO_LIBS))

# $(call EQCHECK_JOB_RUN,DIR): the job of DIR; the status goes into DIR/status,
# and only 0 passes (2 is no answer)
define EQCHECK_JOB_RUN
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; echo $$status > status; grep -h 'Verdict' eqcheck.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef

# Synthesized netlist against the RTL
# $(call EQUIV_RUN,NETLIST,STAGES_DIR,DIR)
define EQUIV_RUN
	rm -rf $(3)
	mkdir -p $(3)/inputs
	cp $(1) $(3)/inputs/synth.v
	cp -r $(2) $(3)/inputs/stages
	$(GATESYN) ref --top rse --threads $(EQCHECK_THREADS) \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --findings $(3)/inputs/ref.findings -o $(3)/inputs/ref.v $(rtl_files) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl -hints inputs/stages $(3)/job.yaml inputs/ref.v inputs/synth.v \
	  $(EQCHECK_THREADS) $(EQCHECK_LIBS)
	$(call EQCHECK_JOB_RUN,$(3))
endef

# Final netlist against the synthesized one
# Registers pair by name, and scan_en is held at 0, so every scan flop acts as
# the flop it replaced. Both copies have scan_out as a wire, because only the
# final netlist drives it from the chains. The scan path itself is left to the
# shift simulation.
EQUIV_FINAL_BUDGET = 600

# $(call EQUIV_SCAN_OUT_WIRE,NETLIST,COPY)
define EQUIV_SCAN_OUT_WIRE
	sed -e '1,/;/s/\<scan_out, *//' \
	  -e 's/^\( *\)output \[31:0\] scan_out;/\1wire [31:0] scan_out;/' $(1) > $(2)
	@grep -q '^ *wire \[31:0\] scan_out;' $(2) && ! sed -n '1,/;/p' $(2) | grep -q scan_out || \
	  { echo "scan_out is not a 32-bit port of $(1)"; exit 1; }
endef

# $(call EQUIV_FINAL_RUN,SYNTH_NETLIST,FINAL_NETLIST,DIR)
define EQUIV_FINAL_RUN
	rm -rf $(3)
	mkdir -p $(3)/inputs
	$(call EQUIV_SCAN_OUT_WIRE,$(1),$(3)/inputs/synth.v)
	$(call EQUIV_SCAN_OUT_WIRE,$(2),$(3)/inputs/final.v)
	tclsh tools/eqcheck_job.tcl -paired -constant scan_en=0 -budget $(EQUIV_FINAL_BUDGET) \
	  $(3)/job.yaml inputs/synth.v inputs/final.v $(EQCHECK_THREADS) $(EQCHECK_LIBS)
	$(call EQCHECK_JOB_RUN,$(3))
endef
