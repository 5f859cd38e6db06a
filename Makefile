# Deposition block implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?=
TILE_DESIGN ?= designs/cdep_tile.json
TOP_DESIGN ?= design.json

BUILD := build
HASH := flow/hash.sh
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The platform resets DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and the swap needs DFFHQN flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile eco-tile final-tile views-tile abstract-tile \
	synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top \
	check-floorplan ci-flow timing-tile timing-top grid-trial-top final-timing-tile final-timing-top image-tile image-top clean-tile clean-top FORCE
all: final-top

# The stages of a level, the same at both: each database is remade when its stage's stamp
# (flow/hash.sh) changes, and a phony target names each stage.
# $(1): the level's variable prefix (TILE, TOP); $(2): its target suffix (tile, top).
define LEVEL_STAGES
$$($(1)_WORK)/grt.stamp: $$($(1)_WORK)/cts.stamp FORCE
	@$$(HASH) $$@ $$< "$$($(1)_CONFIG)@Global route" "flow/common.mk@Global route" flow/global_route.tcl

$$($(1)_WORK)/route.stamp: $$($(1)_WORK)/grt.stamp FORCE
	@$$(HASH) $$@ $$< "$$($(1)_CONFIG)@Detailed route" "flow/common.mk@Detailed route"

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_WORK)/synth.stamp
	rm -f $$($(1)_RESULTS)/1_*
	$$($(1)_ORFS) synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_WORK)/floorplan.stamp $$($(1)_RESULTS)/1_synth.odb
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_WORK)/place.stamp $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_WORK)/cts.stamp $$($(1)_RESULTS)/3_place.odb
	$$($(1)_ORFS) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_WORK)/grt.stamp $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-grt

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_WORK)/route.stamp $$($(1)_RESULTS)/5_1_grt.odb
	tclsh scripts/check_global_route.tcl $$($(1)_RESULTS)/5_1_grt.judgement
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell

# Repair what routing left on the extracted wires, and write the routed database
$$($(1)_RESULTS)/5_route.odb: $$($(1)_WORK)/eco.stamp $$($(1)_RESULTS)/5_3_fillcell.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$$($(1)_RESULTS)/6_final.gds: $$($(1)_WORK)/final.stamp $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish
	$$($(1)_ORFS) do-gds

synth-$(2): $$($(1)_RESULTS)/1_synth.odb
floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb
place-$(2): $$($(1)_RESULTS)/3_place.odb
cts-$(2): $$($(1)_RESULTS)/4_cts.odb
grt-$(2): $$($(1)_RESULTS)/5_1_grt.odb
route-$(2): $$($(1)_RESULTS)/5_3_fillcell.odb
eco-$(2): $$($(1)_RESULTS)/5_route.odb
final-$(2): $$($(1)_RESULTS)/6_final.gds
endef

# Partition
# A LANES override builds beside the main partition, so that the variants can be compared
TILE_WORK := $(BUILD)/cdep_tile$(if $(strip $(LANES)),_lanes$(strip $(LANES)))
TILE_RESULTS := $(TILE_WORK)/results/asap7/cdep_tile/base
TILE_CONFIG := flow/cdep_tile/config.mk
TILE_RTL = $(shell tclsh flow/files.tcl $(TILE_DESIGN) .)
TILE_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TILE_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	LANES=$(LANES) DESIGN_JSON=$(abspath $(TILE_DESIGN))

$(TILE_WORK)/synth.stamp: FORCE
	@$(HASH) $@ $(TILE_RTL) $(TILE_DESIGN) $(TILE_CONFIG)@Synthesis flow/common.mk@Synthesis flow/files.tcl \
		constraints/cdep_tile.func.sdc "LANES=$(LANES)" "DONT_USE=$(DONT_USE)"

$(TILE_WORK)/floorplan.stamp: $(TILE_WORK)/synth.stamp FORCE
	@$(HASH) $@ $< $(TILE_CONFIG)@Floorplan $(TILE_CONFIG)@Routing flow/common.mk@Floorplan \
		flow/cdep_tile/outline.tcl flow/cdep_tile/pins.tcl flow/cdep_tile/macros.tcl flow/cdep_tile/pdn.tcl flow/scan_swap.tcl

$(TILE_WORK)/place.stamp: $(TILE_WORK)/floorplan.stamp FORCE
	@$(HASH) $@ $< $(TILE_CONFIG)@Placement flow/common.mk@Placement flow/scan_stitch.tcl flow/free_scan_enable.tcl flow/resize.tcl \
		flow/supply.tcl

$(TILE_WORK)/cts.stamp: $(TILE_WORK)/place.stamp FORCE
	@$(HASH) $@ $< "$(TILE_CONFIG)@Clock tree" "flow/common.mk@Clock tree" flow/clock_macros.tcl flow/clock.tcl flow/free_scan_enable.tcl

$(TILE_WORK)/eco.stamp: $(TILE_WORK)/route.stamp FORCE
	@$(HASH) $@ $< $(TILE_CONFIG)@ECO flow/eco.tcl flow/eco_extract.tcl flow/slew_eco.tcl

$(TILE_WORK)/final.stamp: $(TILE_WORK)/eco.stamp FORCE
	@$(HASH) $@ $< $(TILE_CONFIG)@Finishing flow/common.mk@Finishing

$(eval $(call LEVEL_STAGES,TILE,tile))

# Views of the routed partition for the top: LEF, and a timing view a corner, each in its own session
# CI takes them from the placed partition (TILE_VIEW_STAGE=3_place), only to check the top's constraints
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_STAGE ?= 5_route
$(TILE_VIEWS)/cdep_tile.lef: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb flow/cdep_tile/abstract.tcl constraints/cdep_tile.func.sdc
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cdep_tile/abstract.tcl CDEP_VIEW_CORNER=$$corner \
			CDEP_VIEW_STAGE=$(TILE_VIEW_STAGE) CDEP_VIEWS=$(CURDIR)/$(TILE_VIEWS) CDEP_SDC=$(CURDIR)/constraints/cdep_tile.func.sdc || exit 1; \
	done
views-tile: $(TILE_VIEWS)/cdep_tile.lef
abstract-tile: $(TILE_VIEWS)/cdep_tile.lef

# Top
TOP_WORK := $(BUILD)/cdep_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/cdep_top/base
TOP_CONFIG := flow/cdep_top/config.mk
TOP_RTL = $(shell tclsh flow/files.tcl $(TOP_DESIGN) .)
TOP_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_JSON=$(abspath $(TOP_DESIGN)) CDEP_VIEWS=$(CURDIR)/$(TILE_VIEWS)

$(TOP_WORK)/synth.stamp: $(TILE_VIEWS)/cdep_tile.lef FORCE
	@$(HASH) $@ $(TOP_RTL) $(TOP_DESIGN) $(TOP_CONFIG)@Synthesis flow/common.mk@Synthesis flow/files.tcl \
		constraints/cdep_top.func.sdc $(TILE_VIEWS)/cdep_tile_slow.lib "DONT_USE=$(DONT_USE)"

$(TOP_WORK)/floorplan.stamp: $(TOP_WORK)/synth.stamp FORCE
	@$(HASH) $@ $< $(TOP_CONFIG)@Floorplan $(TOP_CONFIG)@Routing flow/common.mk@Floorplan $(TILE_VIEWS)/cdep_tile.lef \
		flow/cdep_top/outline.tcl flow/cdep_top/pins.tcl flow/cdep_top/macros.tcl flow/cdep_top/pdn.tcl flow/cdep_top/bumps.tcl flow/scan_swap.tcl

$(TOP_WORK)/place.stamp: $(TOP_WORK)/floorplan.stamp FORCE
	@$(HASH) $@ $< $(TOP_CONFIG)@Placement flow/common.mk@Placement flow/scan_stitch.tcl flow/free_scan_enable.tcl flow/resize.tcl flow/cdep_top/repeat.tcl \
		flow/supply.tcl

$(TOP_WORK)/cts.stamp: $(TOP_WORK)/place.stamp FORCE
	@$(HASH) $@ $< "$(TOP_CONFIG)@Clock tree" "flow/common.mk@Clock tree" flow/clock_macros.tcl flow/clock.tcl flow/free_scan_enable.tcl \
		flow/cdep_top/clock_macros.tcl flow/cdep_top/clock_feed.tcl flow/cdep_top/balance_gates.tcl flow/cdep_top/gate_enables.tcl flow/cdep_top/shift_balance.tcl flow/cdep_top/clock_sinks.tcl flow/cdep_top/port_skew.tcl flow/cdep_top/tree_shared.tcl flow/cdep_top/shift_hold.tcl \
		$(TILE_VIEWS)/cdep_tile.latency

$(TOP_WORK)/eco.stamp: $(TOP_WORK)/route.stamp FORCE
	@$(HASH) $@ $< $(TOP_CONFIG)@ECO flow/eco.tcl flow/eco_extract.tcl flow/cdep_top/vt_eco.tcl flow/cdep_top/tree_shared.tcl flow/slew_eco.tcl

$(TOP_WORK)/final.stamp: $(TOP_WORK)/eco.stamp FORCE
	@$(HASH) $@ $< $(TOP_CONFIG)@Finishing flow/common.mk@Finishing flow/cdep_top/finish.tcl flow/cdep_top/layer_rc.tcl flow/cdep_top/rails.tcl \
		$(TILE_RESULTS)/6_final.gds

$(eval $(call LEVEL_STAGES,TOP,top))

# The bumps' feed points for sign-off, written with the top's power grid
signoff/cdep_top.power.toml: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $@


# Floorplan and scan targets on the placed databases
CHECK_FLOORPLAN = CDEP_LEVEL=$(1) CDEP_DATABASE=$(2) CDEP_CONFIG=$(3) $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: $(TILE_RESULTS)/3_place.odb
	$(call CHECK_FLOORPLAN,cdep_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_CONFIG))
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
		$(call CHECK_FLOORPLAN,cdep_top,$(TOP_RESULTS)/3_place.odb,$(TOP_CONFIG)); fi

# Partition through placement, stopping on unconstrained endpoints, unmatched names,
# illegal macros and unconnected supplies
ci-flow: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	$(call CHECK_FLOORPLAN,cdep_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_CONFIG))

# Placed timing at the slow corner
timing-tile: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

timing-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# Drop of the placed top's grid, each partition drawing its power at its instance (an estimate)
grid-trial-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grid_trial.tcl RUN_LOG_NAME_STEM=grid_trial \
		CDEP_PARTITION_MW=116.2 CDEP_SEAM_MW=8.4 CDEP_POWER_SOURCES=$(CURDIR)/$(TOP_RESULTS)/power_sources.toml \
		CDEP_TRIAL_DIR=$(CURDIR)/$(TOP_WORK)/grid_trial

# Routed timing at both corners, with the port registers held to the mean clock arrival
final-timing-tile: $(TILE_RESULTS)/6_final.gds
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_timing.tcl RUN_LOG_NAME_STEM=final_timing

final-timing-top: $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_timing.tcl RUN_LOG_NAME_STEM=final_timing

# Layout pictures for the records, from the final GDS of each level
LAYOUT_IMAGE = klayout -zz -r scripts/layout_image.py -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
image-tile: $(TILE_RESULTS)/6_final.gds
	$(LAYOUT_IMAGE) -rd layout_file=$< -rd image_file=runs/cdep_tile.png -rd width=800 -rd height=400

image-top: $(TOP_RESULTS)/6_final.gds
	$(LAYOUT_IMAGE) -rd layout_file=$< -rd image_file=runs/cdep_top.png -rd width=800 -rd height=485

clean-tile:
	rm -rf $(TILE_WORK)

clean-top:
	rm -rf $(TOP_WORK)

FORCE:

include verify.mk
include checks.mk
include handoff.mk
