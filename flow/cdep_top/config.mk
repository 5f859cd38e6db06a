# Deposition block top

export DESIGN_NAME = cdep_top
export DESIGN_NICKNAME = cdep_top
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
DESIGN_JSON ?= $(LEVEL_DIR)/../../design.json
HARDENED_MODULES := cdep_tile

include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(ROOT_DIR)/constraints/cdep_top.func.sdc
export CDEP_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CDEP_VIEWS)/cdep_tile.lef
SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CDEP_VIEWS)/cdep_tile_slow.lib
FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CDEP_VIEWS)/cdep_tile_fast.lib

# Synthesis
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The seam buffers stand 42.0 um tall in the spine, the 640 west-edge pins need 41 um at 0.064 um,
# and the busiest cut through the spine uses 34% of its horizontal tracks at 50.22 um
export CDEP_SPINE = 44.5
export CDEP_CHANNEL = 8
export CDEP_SEAM_GAP = 4
export CDEP_BUMP_PITCH = 50
export CDEP_PAD = 16
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl

# Placement
export CDEP_CHAINS = 8
export CDEP_CHAIN_BASE = 32
# The functional constraints time the last chain on ring_clk
export CDEP_CHAIN_CLOCKS = clk clk clk clk clk clk clk ring_clk
export CDEP_ASYNC_INPUTS = rst_n ring_rst_n
export CDEP_BUFFERED_PORTS = scan_en test_mode
export PLACE_DENSITY = 0.60
# Repair 30% inside the slew and load limits, since the nets from the router to the east
# partitions' pins run about 190 um: routed, 74 of them were over 0.32 ns on INVx2 drivers
# that repair had passed on their estimates with the shared 15%
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# Then repeat wires longer than 120 um (repeat.tcl): the longest chain input ran 365 um on one buffer
export CDEP_MAX_WIRE_LENGTH = 120
export POST_RESIZE_TCL = $(LEVEL_DIR)/repeat.tcl

# Clock tree
export CDEP_MACRO_CLOCK_PINS = clk
export CDEP_FED_MASTERS = cdep_tile
export CDEP_FEED_TCL = $(LEVEL_DIR)/clock_feed.tcl
export CDEP_TILE_LATENCY = $(CDEP_VIEWS)/cdep_tile.latency
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_macros.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Repair hold to 15 ps rather than the shared 10 before routing: the routed repair is off at the
# top (see ECO below), and from global route to sign-off the fast corner's hold fell from +8.0 ps
# to -1.8 ps at a scan link, with flat timing -2.2 ps at u_drain/line[117] D (run signoff-7)
export HOLD_SLACK_MARGIN = 15

# Global route
# Skip antenna repair, because the kit's LEF has no antenna rules and the checker still walks every wire for minutes
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# Repair what routing left after the flavour changes below. In run signoff-11 the global route
# stage's timing repair removed a buffer of a fanout split, and one BUFx2 drove 63 router loads
# at 339 ps of routed slew against 320. The repair stopped twice in rerouting with DRT-1231 at
# u_drain/fifo_gen[0].entry[225] D in earlier layouts, when it also buffered hold.
export CDEP_ECO_REPAIR = 1
# Setup, shift-mode hold and slew by cell flavours, which need no rerouting
export CDEP_ECO_TCL = $(LEVEL_DIR)/vt_eco.tcl

# Finishing
export ADDITIONAL_GDS = $(CDEP_VIEWS)/../results/asap7/cdep_tile/base/6_final.gds
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/finish.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
