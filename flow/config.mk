# Beam selector on ASAP7 in OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = beam_selector
export DESIGN_NICKNAME = beam_selector
export WORK_HOME = $(PROJECT_ROOT)/build/flow
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# ORFS unsets SDC_FILE after synthesis, so the hooks that read the constraints again
# take them under this name.
export BEAM_SDC_FILE = $(SDC_FILE)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signal layers, read from the floorplan on
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# Floorplan
# The die is 1.4:1 with the core 2.16 um (8 rows) inside it. The first synthesis gave
# 14,854 um2 of standard cells with 20,015 flip-flops. Scan replacement adds 0.073 um2 a
# flop (1,459 um2) and the nine macros take 13,550 um2, so 53% needs 56,345 um2 of core.
# That is 741 rows (200.07 um) by 5,219 sites (281.826 um), 52.96% full.
export DIE_AREA = 0 0 286.146 204.39
export CORE_AREA = 2.16 2.16 283.986 202.23
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_flops.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl

# Taps
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
export HOLD_SLACK_MARGIN = 5
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Global route
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_grt.tcl

# Detailed route
# Most runs settle within a dozen passes. The cap bounds a run that does not, and what is
# left stands in the router's report.
export DETAILED_ROUTE_END_ITERATION = 24

# ECO
# The timing ECO on the routed database runs in passes: a full repair with a route of the
# whole design, then passes of threshold-voltage swaps that need no route (a full repair
# again where the swaps fall short), and a last pass that only reads. A pass is met when
# setup and hold are at least the guard at every corner. The full repair keeps the
# margins that cover the whole route after it (see flow/eco.tcl); the swaps aim at theirs.
# The first pass repairs at the slow and fast corners, as in run route-5, whose first pass
# it is; the later ones time the typical corner too, as sign-off does.
export ECO_PASSES = 4
export ECO_GUARD_PS = 4
export ECO_SETUP_MARGIN_PS = 0
export ECO_HOLD_MARGIN_PS = 8
export ECO_SWAP_MARGIN_PS = 6
# Register skew aimed at by the first pass's delay buffers on early clock branches
# (flow/eco_skew.tcl), under the design specification's 100 ps: the ECO route and the
# new nets' wires move the arrivals by a few ps after the estimate.
export ECO_SKEW_TARGET_PS = 94
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Patch
# Port registers further than this ahead of the clock's mean arrival at any corner get a
# clock buffer (flow/eco_patch.tcl): sign-off's window is 44.4 ps, and the route of the
# new nets moves the arrivals by a few ps after the estimate.
export PATCH_WINDOW_PS = 36

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
