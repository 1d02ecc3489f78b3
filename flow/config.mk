# OpenROAD-flow-scripts settings for ttsw_slice

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build

export DESIGN_NAME     = ttsw_slice
export DESIGN_NICKNAME = ttsw_slice
export PLATFORM        = asap7
export NUM_CORES       = 8

# Design
# The netlist comes from our own synthesis step. The flow reads it as given.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/ttsw_slice.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
# The layout reads the functional constraints with scan left free.
export SDC_FILE            = $(PROJECT_DIR)/constraints/ttsw_slice_layout.sdc

# Libraries
# LVT gives the taps and the default buffers. The SRAM macros have a typical view only.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
MACRO_LEF_DIR       = $(PLATFORM_HOME)/asap7/lef
MACRO_LIB_DIR       = $(PLATFORM_HOME)/asap7/lib/NLDM
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(MACRO_LIB_DIR)/$(macro).lib)

# Floorplan
# The core is sized from the netlist with scan flops and macros (flow/core_size.tcl), pins
# and macros are placed by script, and flops are swapped for scan flops afterwards.
export CORE_UTILIZATION_TARGET = 0.56
export CORE_ASPECT_RATIO_TARGET = 1.4
# Core of the RTL freeze (119,821 cells), 215.136 x 300.24 um, which later netlists keep
export FROZEN_CORE = 215.136 300.24
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
# Ports are buffered by flow/lane_flops.tcl, which also places the lane flops at their pins.
# Setup repair with threshold swaps follows the stock repair_design (flow/repair_timing.tcl).
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/lane_flops.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/repair_timing.tcl
# Setup repair keeps every buffer (release 1.0, built from its commit, had it empty)
export KEEP_BUFFERS          ?= 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/clock_slack.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The crossbar's hub between the bank rows packs to the target density, and at 0.62 its
# wires overflowed there. At 0.50 the logic spreads into the west and north strips.
export PLACE_DENSITY          = 0.50

# Routing
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Layer reserves, for the flow's global route and our own
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Clock tree
# Its settings stand apart, so that changing them leaves the placement as it is.
include $(FLOW_DIR)/clock_tree.mk


# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
