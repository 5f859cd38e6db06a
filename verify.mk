# Verification and continuous integration

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: model-test unit-tests bench function-tile function-top early-tile early-top ci placed-image-top picture-top signoff signoff-tile signoff-top

# Reference model and unit tests
model-test:
	sh tests/model/run.sh

unit-tests:
	sh tests/bank_loop/run.sh
	sh tests/front/run.sh
	sh tests/tile/run.sh
	sh tests/mbist/run.sh
	sh tests/top_smoke/run.sh
	sh tests/top_reset/run.sh

# Top-level testbench, every run
bench:
	sh tb/run.sh

# Lock, design, bench, coverage and mutants at each level
function-tile:
	signoff run signoff/cdep_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_tile_function

function-top:
	signoff run signoff/cdep_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function

# Constraints and taps before routing
early-tile: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/cdep_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/ci_tile_early

early-top: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/cdep_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_top_early

# Check the top's constraints against views of the placed partition, so CI needs no routing
ci: stamps model-test function-tile function-top ci-flow early-tile
	$(MAKE) --no-print-directory TILE_VIEW_STAGE=3_place early-top

# Picture of the placed top for the README
PLACED_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(CURDIR)/$(TILE_VIEWS)/cdep_tile.lef
placed-image-top: $(TOP_RESULTS)/3_place.odb
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def' | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) scripts/placed_image.py $(TOP_WORK)/3_place.def "$(PLACED_LEFS)" runs/cdep_top_placed.png

# Picture of the routed top by unit, each partition drawn from its own routed DEF in its four places
picture-top: $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/picture
	echo 'read_db $(TOP_RESULTS)/6_final.odb; write_def $(BUILD)/picture/cdep_top.def' | openroad -no_init -no_splash -exit
	echo 'read_db $(TILE_RESULTS)/6_final.odb; write_def $(BUILD)/picture/cdep_tile.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/top_picture.py -rd top_def=$(BUILD)/picture/cdep_top.def -rd tile_def=$(BUILD)/picture/cdep_tile.def \
		-rd lefs="$(PLACED_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" -rd image=runs/cdep_top_layout.png -rd width=800

# Every level from a clean checkout to GDS, the whole sign-off of each level with its figures
# recorded in runs/signoff.csv, the project's own checks, and the layout picture of the top.
# Outside CI: it takes hours. The partition's sign-off runs beside the top's build (make -j 2),
# each at its pinned core count, and the top's sign-off after both, since its levels check reads
# the partition's report. Every step runs, and the target fails if any of them did.
SIGNOFF_CORES ?= 4
STAGE_TIMES := $(BUILD)/stage_times.txt

signoff-tile: $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/cdep_tile.lef
	signoff run signoff/cdep_tile.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/cdep_tile

signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/cdep_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/cdep_top

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile $(TOP_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory -k signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory image-top || status=1; \
	sh scripts/stage_times.sh $(BUILD) | tee $(STAGE_TIMES); \
	exit $$status
