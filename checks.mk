# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

# Read the routed database of a level once it exists, else the placed one
LATEST_DATABASE = $(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb)
TILE_DB ?= $(call LATEST_DATABASE,$(TILE_RESULTS))
TOP_DB ?= $(call LATEST_DATABASE,$(TOP_RESULTS))
LEVEL ?= cdep_tile
DB ?= $(if $(filter cdep_top,$(LEVEL)),$(TOP_DB),$(TILE_DB))

# Keep each check's output, and fail one that stops without its own verdict
RUN_CHECK = @mkdir -p $(CHECKS); ($(2)) 2>&1 | tee $(CHECKS)/$(1).log; \
	verdict=$$(tail -n 1 $(CHECKS)/$(1).log); \
	case "$$verdict" in \
	"$(1) PASS") ;; \
	"$(1) FAIL"*) exit 1 ;; \
	*) echo "$(1) FAIL: stopped without a verdict, see $(CHECKS)/$(1).log"; exit 1 ;; \
	esac

.PHONY: checks stamps scan-shift scan-shift-tile scan-shift-top four-state flat-timing slvt-share utilization bank-assert top-ir ir-maps mbist-netlist view-arcs
checks: stamps scan-shift-tile scan-shift-top four-state flat-timing view-arcs slvt-share utilization bank-assert top-ir mbist-netlist

# Hold every script that a stage runs to that stage's content stamp
stamps:
	$(call RUN_CHECK,stamps,python3 scripts/check_stamps.py)

# Sign-off runs that the drop checks and maps read
TILE_SIGNOFF ?= $(BUILD)/signoff/cdep_tile
TOP_SIGNOFF ?= $(BUILD)/signoff/cdep_top

# The shift simulation of each level's latest netlist, each with its own log
scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift LEVEL=cdep_tile CHECKS=$(CHECKS)/cdep_tile
scan-shift-top:
	$(MAKE) --no-print-directory scan-shift LEVEL=cdep_top CHECKS=$(CHECKS)/cdep_top

scan-shift:
	$(call RUN_CHECK,scan-shift,sh scripts/scan_shift.sh $(LEVEL) $(DB) $(TILE_DB))

four-state:
	$(call RUN_CHECK,four-state,sh scripts/four_state.sh)

flat-timing:
	$(call RUN_CHECK,flat-timing,sh scripts/flat_timing.sh $(TOP_DB) $(TILE_DB))

# The partition's earliest clock-to-output against its views' arcs and the top's early derate on them
view-arcs:
	$(call RUN_CHECK,view-arcs,sh scripts/view_arcs.sh $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_VIEWS))

slvt-share:
	$(call RUN_CHECK,slvt-share,CHECK_TILE_DB=$(TILE_DB) CHECK_TOP_DB=$(TOP_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

utilization:
	$(call RUN_CHECK,utilization,CHECK_TILE_DB=$(TILE_DB) CHECK_TOP_DB=$(TOP_DB) $(CHECK_OPENROAD) scripts/utilization.tcl)

bank-assert:
	$(call RUN_CHECK,bank-assert,sh scripts/bank_assert.sh)

# The top's M7 to M9 grid, each partition drawing over its pins as its own run does
top-ir:
	$(call RUN_CHECK,top-ir,$(PYTHON_EXE) scripts/top_ir.py --db $(TOP_DB) --signoff $(TOP_SIGNOFF) \
		--partition-signoff $(TILE_SIGNOFF) --work $(CHECKS)/top_ir)

# Drop maps of both levels from sign-off's voltages, and of the top from top-ir's solution
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py --level cdep_tile --db $(TILE_DB) --signoff $(TILE_SIGNOFF) \
		--out 'runs/ir_cdep_tile_{net}.png' --work $(CHECKS)/ir_map
	$(PYTHON_EXE) scripts/ir_map.py --level cdep_top --db $(TOP_DB) --signoff $(TOP_SIGNOFF) \
		--out 'runs/ir_cdep_top_{net}.png' --work $(CHECKS)/ir_map
	$(PYTHON_EXE) scripts/ir_map.py --level cdep_top --db $(TOP_DB) --nodes $(CHECKS)/top_ir \
		--out 'runs/ir_cdep_top_own_{net}.png' --work $(CHECKS)/ir_map

# Simulate the BIST on the routed databases only, unless TILE_DB or TOP_DB name others
FINAL_DATABASE = $(if $(filter file,$(origin $(1))),$(2)/6_final.odb,$($(1)))

mbist-netlist:
	$(call RUN_CHECK,mbist-netlist,sh scripts/mbist_netlist.sh $(call FINAL_DATABASE,TOP_DB,$(TOP_RESULTS)) $(call FINAL_DATABASE,TILE_DB,$(TILE_RESULTS)))
