# Hand-off views of a routed layout, included by the root Makefile

.PHONY: views views-check

VIEWS := $(BUILD)/views
VIEW_ODB := $(RESULTS)/6_final.odb
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
PYTHON_EXE ?= python3

# $(call view_session,SETTINGS,LOG): one session of flow/views.tcl on the routed database
view_session = $(1) VIEWS_DIR=$(VIEWS) LAYOUT_ODB=$(VIEW_ODB) \
  $(call LAYOUT_SCRIPT,flow/views.tcl,$(2)) || { tail -5 $(2); exit 1; }

# GDS, LEF abstract, netlist, SPEF by corner, SDC by mode and Liberty by
# corner, each corner's Liberty in a session of its own
views:
	@test -f $(VIEW_ODB) || { echo "$(VIEW_ODB) is missing"; exit 1; }
	@test -f $(RESULTS)/6_final.gds || { echo "$(RESULTS)/6_final.gds is missing"; exit 1; }
	@mkdir -p $(VIEWS) $(LOGS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/rse.gds
	$(call view_session,VIEW_STEP=layout,$(LOGS)/views_layout.log)
	for mode in $(VIEW_MODES); do \
	  $(call view_session,VIEW_STEP=sdc MODE=$$mode,$(LOGS)/views_sdc_$$mode.log); \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(call view_session,VIEW_STEP=liberty CORNER=$$corner,$(LOGS)/views_liberty_$$corner.log); \
	done
	@ls -l $(VIEWS)

# The views read back: GDS in KLayout, and in OpenROAD the abstract timed at
# each corner and its pins reached by the detailed router, and the netlist
# with its parasitics and constraints in each mode
views-check:
	@test -f $(VIEWS)/rse.lef || { echo "$(VIEWS)/rse.lef is missing: make views first"; exit 1; }
	@mkdir -p $(LOGS)
	@failed=0; \
	$(PYTHON_EXE) flow/views_gds.py $(VIEWS)/rse.gds $(VIEWS)/rse.lef || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_STEP=abstract CORNER=$$corner VIEWS_DIR=$(VIEWS) openroad -no_init -threads $(TOOL_THREADS) \
	    -exit flow/views_check.tcl > $(LOGS)/views_check_$$corner.log 2>&1 || failed=1; \
	  grep -E '^views_check: (abstract|FAIL)' $(LOGS)/views_check_$$corner.log; \
	done; \
	CHECK_STEP=access VIEWS_DIR=$(VIEWS) openroad -no_init -threads $(TOOL_THREADS) \
	  -exit flow/views_check.tcl > $(LOGS)/views_check_access.log 2>&1 || failed=1; \
	grep -E '^views_check: (access|FAIL)|DRT-0073' $(LOGS)/views_check_access.log; \
	for mode in $(VIEW_MODES); do \
	  CHECK_STEP=flat MODE=$$mode VIEWS_DIR=$(VIEWS) openroad -no_init -threads $(TOOL_THREADS) \
	    -exit flow/views_check.tcl > $(LOGS)/views_check_$$mode.log 2>&1 || failed=1; \
	  grep -E '^views_check: (flat|FAIL)' $(LOGS)/views_check_$$mode.log; \
	done; \
	test $$failed -eq 0
