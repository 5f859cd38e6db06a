# Shared ASAP7 settings

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export FLOW_VARIANT = base
export CDEP_FLOW_DIR := $(abspath $(FLOW_DIR))

# Synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1

# Read the RTL with slang, which skips the concurrent assertions
export SYNTH_HDL_FRONTEND = slang

# Keep the register file and seam buffer models out of synthesis: the macros come from Liberty.
export VERILOG_FILES := $(shell tclsh $(FLOW_DIR)/files.tcl $(DESIGN_JSON) $(ROOT_DIR) $(HARDENED_MODULES))

export VERILOG_TOP_PARAMS = $(if $(strip $(LANES)),LANES $(LANES),)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl

# Repair slew and load to 15% inside their limits, since routed wires came out longer than the
# placement and global-route estimates (partition: 0.3398 ns against 0.32 at FF after routing)
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
