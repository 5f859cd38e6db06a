# Hand-off to chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS ?= cdep_tile cdep_top
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_CORES ?= 2
HANDOFF_SESSION = run NUM_CORES=$(HANDOFF_CORES) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)
TILE_HANDOFF := $(HANDOFF)/cdep_tile
TOP_HANDOFF := $(HANDOFF)/cdep_top
HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)

# Name each level's run after the date of its final stamp, unless RUN is given
STAMP_DATE = $(if $(wildcard $(1)/final.stamp),$(shell date -u -r $(1)/final.stamp +%Y%m%dT%H%MZ))
TILE_RUN ?= $(or $(RUN),$(addprefix tile-final-,$(call STAMP_DATE,$(TILE_WORK))))
TOP_RUN ?= $(or $(RUN),$(addprefix top-final-,$(call STAMP_DATE,$(TOP_WORK))))

# Copy a file, refusing one that is missing or older than the database it was written from
HANDOFF_COPY = echo "handoff: copying $(1)"; test -s $(1) && test -f $(3) && test $(1) -nt $(3) \
	|| { echo "handoff: $(1) is missing or older than $(3)"; exit 1; }; cp $(1) $(2)

.PHONY: handoff handoff-tile handoff-top views-top abstract-top

# Run one OpenROAD session at a time, even under -j
.NOTPARALLEL: handoff handoff-tile handoff-top

# Stop on a level without its routed database
$(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb:
	@echo "handoff: $@ is not built yet"; exit 1

# Nothing here starts a flow stage: the rules read the routed databases as they are,
# so a level that is not built stops the hand-off instead of rebuilding it for hours
handoff: $(patsubst cdep_%,handoff-%,$(HANDOFF_LEVELS))
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" sh scripts/handoff_manifest.sh $(HANDOFF) "$(HANDOFF_COMMIT)" \
		$(if $(filter cdep_tile,$(HANDOFF_LEVELS)),cdep_tile "$(TILE_RUN)" $(TILE_RESULTS)) \
		$(if $(filter cdep_top,$(HANDOFF_LEVELS)),cdep_top "$(TOP_RUN)" $(TOP_RESULTS))

# Partition netlists and parasitics
$(TILE_HANDOFF)/cdep_tile.v $(TILE_HANDOFF)/cdep_tile_supply.v &: $(TILE_RESULTS)/6_final.odb flow/handoff_netlists.tcl
	mkdir -p $(TILE_HANDOFF)
	$(TILE_ORFS) $(call HANDOFF_SESSION,handoff_netlists,handoff_netlists) CDEP_HANDOFF=$(CURDIR)/$(TILE_HANDOFF)

$(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/cdep_tile_$(corner).spef) &: $(TILE_RESULTS)/6_final.odb flow/handoff_parasitics.tcl
	mkdir -p $(TILE_HANDOFF)
	$(TILE_ORFS) $(call HANDOFF_SESSION,handoff_parasitics,handoff_parasitics) CDEP_HANDOFF=$(CURDIR)/$(TILE_HANDOFF) \
		CDEP_CORNERS="$(HANDOFF_CORNERS)"

# Partition views, written again from its routed database into the hand-off's own folder.
# The flow's views are the ones that the top was built against, which may come from an earlier stage.
$(HANDOFF_VIEWS)/cdep_tile/cdep_tile.lef: $(TILE_RESULTS)/6_final.odb flow/cdep_tile/abstract.tcl constraints/cdep_tile.func.sdc
	mkdir -p $(@D)
	for corner in $(HANDOFF_CORNERS); do \
		$(TILE_ORFS) $(call HANDOFF_SESSION,cdep_tile/abstract,handoff_abstract_$$corner) CDEP_VIEW_CORNER=$$corner \
			CDEP_VIEW_STAGE=6_final CDEP_VIEWS=$(CURDIR)/$(@D) CDEP_SDC=$(CURDIR)/constraints/cdep_tile.func.sdc || exit 1; \
	done

# Collect the partition, dropping the manifest until every level is collected again
handoff-tile: $(HANDOFF_VIEWS)/cdep_tile/cdep_tile.lef $(TILE_HANDOFF)/cdep_tile.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/cdep_tile_$(corner).spef)
	rm -f $(HANDOFF)/manifest.csv
	@$(call HANDOFF_COPY,$(TILE_RESULTS)/6_final.gds,$(TILE_HANDOFF)/cdep_tile.gds,$(TILE_RESULTS)/6_final.odb)
	@$(call HANDOFF_COPY,$(HANDOFF_VIEWS)/cdep_tile/cdep_tile.lef,$(TILE_HANDOFF),$(TILE_RESULTS)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_COPY,$(HANDOFF_VIEWS)/cdep_tile/cdep_tile_$(corner).lib,$(TILE_HANDOFF),$(TILE_RESULTS)/6_final.odb);)
	$(foreach mode,$(HANDOFF_MODES),cp constraints/cdep_tile.$(mode).sdc $(TILE_HANDOFF);)
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_HANDOFF)/cdep_tile_scan_chains.txt

# Top views: LEF, and a timing view a corner, each in its own session, over the routed partition's views
$(HANDOFF_VIEWS)/cdep_top/cdep_top.lef: $(TOP_RESULTS)/6_final.odb flow/cdep_top/abstract.tcl constraints/cdep_top.func.sdc \
		$(HANDOFF_VIEWS)/cdep_tile/cdep_tile.lef
	mkdir -p $(@D)
	for corner in $(HANDOFF_CORNERS); do \
		$(TOP_ORFS) $(call HANDOFF_SESSION,cdep_top/abstract,handoff_abstract_$$corner) CDEP_VIEW_CORNER=$$corner \
			CDEP_VIEWS=$(CURDIR)/$(HANDOFF_VIEWS)/cdep_tile CDEP_TOP_VIEWS=$(CURDIR)/$(@D) \
			CDEP_SDC=$(CURDIR)/constraints/cdep_top.func.sdc || exit 1; \
	done
views-top: $(HANDOFF_VIEWS)/cdep_top/cdep_top.lef
abstract-top: $(HANDOFF_VIEWS)/cdep_top/cdep_top.lef

# Top netlists and parasitics
$(TOP_HANDOFF)/cdep_top.v $(TOP_HANDOFF)/cdep_top_supply.v &: $(TOP_RESULTS)/6_final.odb flow/handoff_netlists.tcl
	mkdir -p $(TOP_HANDOFF)
	$(TOP_ORFS) $(call HANDOFF_SESSION,handoff_netlists,handoff_netlists) CDEP_HANDOFF=$(CURDIR)/$(TOP_HANDOFF)

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/cdep_top_$(corner).spef) &: $(TOP_RESULTS)/6_final.odb flow/handoff_parasitics.tcl
	mkdir -p $(TOP_HANDOFF)
	$(TOP_ORFS) $(call HANDOFF_SESSION,handoff_parasitics,handoff_parasitics) CDEP_HANDOFF=$(CURDIR)/$(TOP_HANDOFF) \
		CDEP_CORNERS="$(HANDOFF_CORNERS)"

# Collect the top, dropping the manifest likewise
handoff-top: $(HANDOFF_VIEWS)/cdep_top/cdep_top.lef $(TOP_HANDOFF)/cdep_top.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/cdep_top_$(corner).spef)
	rm -f $(HANDOFF)/manifest.csv
	@$(call HANDOFF_COPY,$(TOP_RESULTS)/6_final.gds,$(TOP_HANDOFF)/cdep_top.gds,$(TOP_RESULTS)/6_final.odb)
	@$(call HANDOFF_COPY,$(HANDOFF_VIEWS)/cdep_top/cdep_top.lef,$(TOP_HANDOFF),$(TOP_RESULTS)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_COPY,$(HANDOFF_VIEWS)/cdep_top/cdep_top_$(corner).lib,$(TOP_HANDOFF),$(TOP_RESULTS)/6_final.odb);)
	$(foreach mode,$(HANDOFF_MODES),cp constraints/cdep_top.$(mode).sdc $(TOP_HANDOFF);)
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_HANDOFF)/cdep_top_scan_chains.txt
