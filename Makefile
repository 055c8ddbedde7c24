FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
PYTHON ?= python3
THREADS = 4
export TMPDIR = /tmp

.PHONY: synth-tile floorplan-tile place-tile abstract-tile report-tile
.PHONY: synth-top floorplan-top place-top report-top
.PHONY: place check-floorplan check-floorplan-tile check-floorplan-top FORCE

place: place-tile place-top

# synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 is
# barred because it has no scan twin, and the flow swaps each plain flop for one before placement.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  RTL_DIR=$(RTL_DIR) TILE_DIR=$(abspath $(BUILD))/kfdp_tile 'DONT_USE_CELLS=$(DONT_USE)'

# liberty views of a corner (slow unless named), as the platform and the level's macros give them
liberty = $(shell $(call orfs,$(1)) CORNER=$(or $(2),WC) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# Every step runs again when the hash of what it reads differs from its stamp, and never by
# file dates, because a fresh checkout dates every source anew while build/ keeps its results.
inputs = $(filter-out FORCE,$^)

define synth_recipe
	@mkdir -p $(@D)/logs $(@D)/reports
	@stage_hash=$$( (echo '$(DONT_USE)'; cat $(inputs)) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(@D)/synth.odb ] && [ "$$(cat $@)" = "$$stage_hash" ]; then \
	  echo "$(level) synth: unchanged"; \
	else \
	  echo "$(level) synth"; start=$$(date +%s); \
	  results=$(@D)/orfs/results/asap7/$(level)/base; \
	  $(call orfs,$(level)) clean_synth synth > $(@D)/logs/synth.log 2>&1 \
	    || { tail -20 $(@D)/logs/synth.log; exit 1; }; \
	  cp $$results/1_2_yosys.v $(@D)/synth.v; \
	  cp $$results/1_synth.odb $(@D)/synth.odb; \
	  cp $(@D)/orfs/reports/asap7/$(level)/base/synth_stat.txt $(@D)/reports/synth_stat.txt; \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/logs/synth.time; \
	  echo $$stage_hash > $@; \
	fi
	@awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ {count = $$1} END {print "$(level) cells at synthesis: " count}' $(@D)/reports/synth_stat.txt
endef

# One openroad stage. Its script comes first among its inputs and its input database belongs
# to the stamp among them.
define stage_recipe
	@mkdir -p $(@D)/logs $(@D)/reports
	@stage_hash=$$( (echo "$$LIB_FILES"; cat $(inputs)) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(output) ] && [ "$$(cat $@)" = "$$stage_hash" ]; then \
	  echo "$(level) $(stage): unchanged"; \
	else \
	  echo "$(level) $(stage)"; start=$$(date +%s); \
	  LEVEL=$(level) VIEW=$(view) BUILD_DIR=$(abspath $(@D)) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(CURDIR)/flow/constraints/$(level).func.sdc \
	  STAGE_INPUT=$(abspath $(patsubst %.stamp,%.odb,$(filter %.stamp,$^))) STAGE_OUTPUT=$(abspath $(@:.stamp=.odb)) \
	    openroad -no_init -exit -threads $(THREADS) $(firstword $(inputs)) > $(@D)/logs/$(stage).log 2>&1 \
	    || { tail -20 $(@D)/logs/$(stage).log; exit 1; }; \
	  echo "$(stage) $$(( $$(date +%s) - start )) s" > $(@D)/logs/$(stage).time; \
	  echo $$stage_hash > $@; \
	fi
endef

$(BUILD)/%.stamp: stage = $(*F)
$(BUILD)/%.stamp: output = $(@:.stamp=.odb)
$(BUILD)/%.stamp: FORCE
	$(stage_recipe)

# tile
tile = $(BUILD)/kfdp_tile
tile_common = flow/scripts/stage.tcl flow/plan.tcl flow/kfdp_tile/settings.tcl flow/constraints/kfdp_tile.func.sdc
$(tile)/%.stamp: level = kfdp_tile
$(tile)/%.stamp: export LIB_FILES = $(call liberty,kfdp_tile)

$(tile)/synth.stamp: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/kfdp_tile/config.mk \
  flow/constraints/kfdp_tile.func.sdc FORCE
	$(synth_recipe)

$(tile)/floorplan.stamp: flow/kfdp_tile/floorplan.tcl $(tile)/synth.stamp $(tile_common)
$(tile)/scan_swap.stamp: flow/scripts/scan_swap.tcl $(tile)/floorplan.stamp $(tile_common)
$(tile)/taps.stamp: flow/scripts/tapcell.tcl $(tile)/scan_swap.stamp $(tile_common)
$(tile)/pdn.stamp: flow/kfdp_tile/pdn.tcl $(tile)/taps.stamp $(tile_common)
$(tile)/pins.stamp: flow/kfdp_tile/pins.tcl $(tile)/pdn.stamp $(tile_common)
$(tile)/global_place.stamp: flow/scripts/global_place.tcl $(tile)/pins.stamp $(tile_common)
$(tile)/scan_stitch.stamp: flow/scripts/scan_stitch.tcl $(tile)/global_place.stamp $(tile_common)
$(tile)/resize.stamp: flow/scripts/resize.tcl $(tile)/scan_stitch.stamp $(tile_common)
$(tile)/placed.stamp: flow/scripts/detail_place.tcl $(tile)/resize.stamp $(tile_common)

$(tile)/report.stamp: flow/scripts/report_place.tcl $(tile)/placed.stamp $(tile_common)
$(tile)/report.stamp: output = $(tile)/reports/place_summary.txt

# abstract
# One session for each corner's view, because with several corners loaded every view gets the
# slow corner's clock to output.
$(tile)/abstract_slow.stamp: flow/scripts/abstract.tcl $(tile)/placed.stamp $(tile_common)
$(tile)/abstract_slow.stamp: view = slow
$(tile)/abstract_slow.stamp: output = $(tile)/kfdp_tile_slow.lib
$(tile)/abstract_typical.stamp: flow/scripts/abstract.tcl $(tile)/placed.stamp $(tile_common)
$(tile)/abstract_typical.stamp: view = typical
$(tile)/abstract_typical.stamp: output = $(tile)/kfdp_tile_typical.lib
$(tile)/abstract_typical.stamp: export LIB_FILES = $(call liberty,kfdp_tile,TC)
$(tile)/abstract_fast.stamp: flow/scripts/abstract.tcl $(tile)/placed.stamp $(tile_common)
$(tile)/abstract_fast.stamp: view = fast
$(tile)/abstract_fast.stamp: output = $(tile)/kfdp_tile_fast.lib
$(tile)/abstract_fast.stamp: export LIB_FILES = $(call liberty,kfdp_tile,BC)
$(tile)/kfdp_tile.lef $(tile)/kfdp_tile_slow.lib: $(tile)/abstract_slow.stamp ;

synth-tile: $(tile)/synth.stamp
floorplan-tile: $(tile)/pins.stamp
place-tile: $(tile)/placed.stamp
report-tile: $(tile)/report.stamp
	@cat $(tile)/reports/place_summary.txt
abstract-tile: $(tile)/abstract_slow.stamp $(tile)/abstract_typical.stamp $(tile)/abstract_fast.stamp

# top
# The top reads the tile as a black box through the abstract of the tile's latest stage, and
# its synthesis hashes the abstract's files themselves.
top = $(BUILD)/kfdp_top
top_common = flow/scripts/stage.tcl flow/plan.tcl flow/kfdp_top/settings.tcl flow/constraints/kfdp_top.func.sdc
$(top)/%.stamp: level = kfdp_top
$(top)/%.stamp: export LIB_FILES = $(call liberty,kfdp_top)

$(top)/synth.stamp: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/kfdp_top/config.mk flow/constraints/kfdp_top.func.sdc \
  $(tile)/kfdp_tile.lef $(tile)/kfdp_tile_slow.lib FORCE
	$(synth_recipe)

$(top)/floorplan.stamp: flow/kfdp_top/floorplan.tcl $(top)/synth.stamp $(top_common)
$(top)/scan_swap.stamp: flow/scripts/scan_swap.tcl $(top)/floorplan.stamp $(top_common)
$(top)/macros.stamp: flow/kfdp_top/macros.tcl $(top)/scan_swap.stamp $(top_common)
$(top)/taps.stamp: flow/scripts/tapcell.tcl $(top)/macros.stamp $(top_common)
$(top)/pdn.stamp: flow/kfdp_top/pdn.tcl $(top)/taps.stamp $(top_common)
$(top)/pins.stamp: flow/kfdp_top/pins.tcl $(top)/pdn.stamp $(top_common)
$(top)/global_place.stamp: flow/scripts/global_place.tcl $(top)/pins.stamp $(top_common)
$(top)/scan_stitch.stamp: flow/scripts/scan_stitch.tcl $(top)/global_place.stamp $(top_common)
$(top)/resize.stamp: flow/scripts/resize.tcl $(top)/scan_stitch.stamp $(top_common)
$(top)/placed.stamp: flow/scripts/detail_place.tcl $(top)/resize.stamp $(top_common)
$(top)/report.stamp: flow/scripts/report_place.tcl $(top)/placed.stamp $(top_common)
$(top)/report.stamp: output = $(top)/reports/place_summary.txt

synth-top: $(top)/synth.stamp
floorplan-top: $(top)/pins.stamp
place-top: $(top)/placed.stamp
report-top: $(top)/report.stamp
	@cat $(top)/reports/place_summary.txt

# floorplan targets
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(tile)/placed.stamp
	$(PYTHON) scripts/check_floorplan.py kfdp_tile $(tile)
check-floorplan-top: $(top)/placed.stamp
	$(PYTHON) scripts/check_floorplan.py kfdp_top $(top) --lef $(tile)/kfdp_tile.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# continuous integration
# The bench, coverage and mutants of the top, then the tile placed and held to its floorplan,
# then both levels' constraints held to their limits by signoff's early run. Each signoff run
# gets its own folder because a run empties it.
.PHONY: ci test bench early-tile early-top
SIGNOFF_CORES = 8
ci_out = $(BUILD)/signoff/ci

test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run signoff/kfdp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_out)/top
	signoff run signoff/kfdp_tile.toml --only lock,design -j $(SIGNOFF_CORES) --out $(ci_out)/tile

early-tile: $(tile)/placed.stamp
	signoff run signoff/kfdp_tile.toml --early $(tile)/placed.odb -j $(SIGNOFF_CORES) --out $(ci_out)/early_tile

early-top: $(top)/synth.stamp $(tile)/abstract_typical.stamp $(tile)/abstract_fast.stamp
	signoff run signoff/kfdp_top.toml --early $(top)/synth.v -j $(SIGNOFF_CORES) --out $(ci_out)/early_top

ci: test bench check-floorplan-tile early-tile early-top
	@echo "ci: 5 passed, 0 failed"
