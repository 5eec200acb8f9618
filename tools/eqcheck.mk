# Equivalence of the synthesized netlist with the RTL, included by the root
# Makefile after tools.mk
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in: it runs in the real build folder, with copies one folder below.

EQCHECK_THREADS = 4
EQCHECK_DIR = $(shell realpath -m $(BUILD))/eqcheck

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

# $(call EQCHECK_RUN,NETLIST,STAGES_DIR,DIR): the check of NETLIST in DIR;
# exit 0 passes, any other status (2 is no answer) fails
define EQCHECK_RUN
	rm -rf $(3)
	mkdir -p $(3)/inputs
	cp $(1) $(3)/inputs/synth.v
	cp -r $(2) $(3)/inputs/stages
	$(GATESYN) ref --top rse --threads $(EQCHECK_THREADS) \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --findings $(3)/inputs/ref.findings -o $(3)/inputs/ref.v $(rtl_files) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $(3)/job.yaml inputs/ref.v inputs/synth.v inputs/stages \
	  $(EQCHECK_THREADS) $(EQCHECK_LIBS)
	cd $(3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(3)/eqcheck.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef

# Stitched netlist: scan_en is held at 0, and scan_out is taken off the
# reference and off a copy of the netlist, whose chains drive it.
EQCHECK_SCAN_BUDGET = 1800

# $(call EQCHECK_SCAN_RUN,NETLIST,STAGES_DIR,DIR): as EQCHECK_RUN
define EQCHECK_SCAN_RUN
	rm -rf $(3)
	mkdir -p $(3)/inputs
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[31:0\] scan_out;/ wire [31:0] scan_out;/' $(1) > $(3)/inputs/netlist.v
	@grep -q '^ wire \[31:0\] scan_out;' $(3)/inputs/netlist.v || { echo "scan_out is not a port of $(1)"; exit 1; }
	cp -r $(2) $(3)/inputs/stages
	$(GATESYN) ref --top rse --threads $(EQCHECK_THREADS) \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(3)/inputs/ref.findings -o $(3)/inputs/ref.v $(rtl_files) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl -constant scan_en=0 -budget $(EQCHECK_SCAN_BUDGET) \
	  $(3)/job.yaml inputs/ref.v inputs/netlist.v inputs/stages $(EQCHECK_THREADS) $(EQCHECK_LIBS)
	cd $(3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(3)/eqcheck.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef
