# rse on ASAP7, full size, flat

export DESIGN_NAME = rse
export DESIGN_NICKNAME = rse
export PLATFORM = asap7

# Synthesis comes from the project's own step; the root Makefile passes the
# netlist as SYNTH_NETLIST_FILES.
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries
# LVT first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram7_256x256 fakeram7_64x256 fakeram_256x128
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
# The memories have one typical view, which serves at both corners under the
# constraints' 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Outline, fixed at RTL freeze
# Core 286.308 um by 402.3 um (5,302 sites by 1,490 rows) with a margin of 38
# sites and 8 rows: the die is 290.412 by 406.62 um, 1.4 tall to 1 wide, and
# the base netlist after synthesis and scan fills 59% of the core (cells plus
# macros).
export DIE_AREA = 0 0 290.412 406.62
export CORE_AREA = 2.052 2.16 288.36 404.46

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl

# Floorplan scripts
# Until a script is in place, the flow's own step stands in for it.
ifneq ($(wildcard $(PROJECT_ROOT)/flow/pins.tcl),)
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
endif
ifneq ($(wildcard $(PROJECT_ROOT)/flow/floorplan.tcl),)
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
endif
ifneq ($(wildcard $(PROJECT_ROOT)/flow/pdn.tcl),)
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
endif
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl

# Placement
# Scan chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_resize.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl

# Repair
# Hold margin in ps: the memories' own hold is in their views. At 15 ps the
# scan links alone took 15,800 hold buffers (run 021).
export HOLD_SLACK_MARGIN = 5
# Setup margin in ps for the repairs up to global route: the ECO stage's hold
# cells and the detailed route took up to 19 ps of the routed slack (trial p4 of run 044)
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets follow the built tree, so the tree step's own repair is skipped
# and the hook re-reads the constraints first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
# The clk trunk, copies of large clock gates and a buffer at each memory clock
# pin come first; skew is bounded, leaves are large and slews short. The tree
# is built of SLVT buffers: with the RVT ones that it picked by itself the
# insertion delay was 502 to 542 ps at SS (run 024).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
# The clk distribution: 0 is run 038's trunk to one tap, 1 the pre-built
# distribution to eight taps (flow/clock_distribution.tcl; 331 to 418 ps on
# run 038's placement, missing skew, runs/039-clock-distribution.rst), 2 the
# stations on shortest paths (flow/clock_stations.tcl), whose taps get the
# matching stages that sign-off's extraction of the same tree set
# (runs/041-clock-stations.rst); the final revision reads its own file.
export CLOCK_DISTRIBUTION ?= 2
export CLOCK_STATION_MATCH ?= $(PROJECT_ROOT)/flow/clock_match_base.txt
# Cells of the stations' tree below the stations. A matching stage is a
# BUFx2, which takes about the delay of a BUFx4f at half its energy; the
# last stage of a memory's own chain, which drives the wire to the memory's
# gate, stays a BUFx4f. A copy of a clock gate with up to
# CLOCK_GATE_BUSY_LOADS registers is an LVT ICGx4, which leaks a sixth of
# the SLVT one and spends less internal power (3.2 mW less over the base's
# copies at SS, run 048); one with more keeps the SLVT ICGx4, whose delay
# grows less with its load (30.5 against 37.0 ps into 11.5 fF at SS), so
# that the latest registers stay within the insertion limit and each tap's
# spread stays narrow. Leaf buffers are LVT too, so that ungated registers
# keep their place against gated ones.
export CLOCK_MATCH_CELL ?= BUFx2_ASAP7_75t_SL
export CLOCK_MATCH_DRIVE_CELL ?= BUFx4f_ASAP7_75t_SL
export CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_L
export CLOCK_GATE_BUSY_CELL ?= ICGx4_ASAP7_75t_SL
export CLOCK_GATE_BUSY_LOADS ?= 8
export CLOCK_MID_CELL ?= BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_CELL ?= BUFx6f_ASAP7_75t_L
export CTS_ARGS = -max_skew 45 -max_slew 50 -sink_clustering_size 64 -sink_clustering_max_diameter 60 -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Routing
# The crossbar between the reference columns asks for up to 145% of what the
# detailed router can fill at global route (run 022); global routing goes on
# with that overflow so that the detailed router gets the chance, and the
# detailed router's passes are bounded.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 25

# ECO on the routed database, ahead of the fill
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/eco.tcl
# Hold margin of the ECO stage's repair in ps: at 0 the port input paths to
# the refill logic's output head ended 0.4 ps over at FF (run 044)
export ECO_HOLD_MARGIN ?= 4
# Leakage recovery in the ECO stage (1 is on): SLVT data cells with twice the
# margin (ps) of setup slack go to LVT while setup keeps the margin
export ECO_RECOVER_POWER ?= 1
export ECO_RECOVER_MARGIN ?= 15
# Routed repair of setup and hold ahead of the leakage recovery, by the
# router's own command (ECO_ROUTED_REPAIR_TCL, set with the tools): setup
# aims at ECO_SETUP_MARGIN ps, in at most ECO_ROUTED_ROUNDS rounds
export ECO_SETUP_MARGIN ?= 5
export ECO_ROUTED_ROUNDS ?= 3

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
export EQUIVALENCE_CHECK = 0
