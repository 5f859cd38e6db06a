# Deposition partition

export DESIGN_NAME = cdep_tile
export DESIGN_NICKNAME = cdep_tile
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
DESIGN_JSON ?= $(LEVEL_DIR)/../../designs/cdep_tile.json

include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(ROOT_DIR)/constraints/cdep_tile.func.sdc
export CDEP_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FAST_MACRO_LIBS = $(SLOW_MACRO_LIBS)

# Synthesis
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export CDEP_UTILIZATION = 0.52
# Growth from the synthesized cells at scan size to the routed ones: 7.5% with 6,122 hold
# buffers, about 2,000 fewer once the chains keep to their clock gates
export CDEP_GROWTH = 1.07
export CDEP_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export CDEP_CHAINS = 8
export CDEP_CHAIN_BASE = 0
export CDEP_ASYNC_INPUTS =
export CDEP_BUFFERED_PORTS = scan_en
export PLACE_DENSITY = 0.62

# Clock tree
export CDEP_MACRO_CLOCK_PINS = rclk wclk
export CDEP_FED_MASTERS =
export PRE_CTS_TCL = $(FLOW_DIR)/clock_macros.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# ECO
# Faster drivers for any net left over its slew limit, added to the routed database
export CDEP_ECO_TCL = $(FLOW_DIR)/slew_eco.tcl
# Its repair of 16 slew misses (0.3265 ns against 0.32) and hold to a 5 ps margin
# stopped twice in rerouting with DRT-1231 at u_pipe_y/lane_gen[1].stage4_product[30] SI
export CDEP_ECO_REPAIR = 0
