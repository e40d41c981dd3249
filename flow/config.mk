export DESIGN_NAME = balloch_dsf
export DESIGN_NICKNAME = balloch_dsf
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# design
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries: slow corner, LVT first for flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pin_place.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement repairs only to weight its nets: the buffers it kept on the half-spread placement were 8,354
# of route-9's 11,279 repair buffers, most of them on nets that were short once placed (runs/buffers-1.rst).
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Routability-driven placement swells cells until routing demand is at this share of capacity. At its default of 1 it left
# the mouths of the staging channels and the M6 rows over the first regfile just full; 0.9 and then 0.8 took global
# routing from 15 to 6 and to 4 edges over capacity, with placed setup slack alike (runs/grt-3.rst).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export PLACE_DENSITY = 0.56
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)place_checks.tcl

export SKIP_REPORT_METRICS = 1

# corners for repair from the clock tree on: setup at SS, hold at SS and FF
# The SRAMs have one view, which both corners take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# Repairs keep every buffer: removing them took the buffers of input ports and the shift-mode hold buffers away
# (sign-off run signoff-2).
export SKIP_BUFFER_REMOVAL = 1

# clock tree
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing and finishing, kept apart so that their changes leave placement standing
include $(FLOW_DIR)route.mk
