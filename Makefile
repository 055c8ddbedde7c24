FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
PYTHON ?= python3
THREADS = 4
export TMPDIR = /tmp

.PHONY: synth-tile floorplan-tile place-tile route-tile abstract-tile report-tile
.PHONY: synth-top floorplan-top place-top route-top report-top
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

# a variable of the flow as the level's configuration sets it
orfs_var = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')

# Every step runs again when the hash of what it reads differs from its stamp, and never by
# file dates, because a fresh checkout dates every source anew while build/ keeps its results.
inputs = $(filter-out FORCE,$^)

# A synthesis whose netlist matches the last one, source line attributes aside, keeps its stamp,
# so that a change to assertions or comments in the RTL does not place and route the level again.
netlist_hash = sed -E 's/src = "[^"]*"//g' $(1) | sha256sum | cut -d' ' -f1

define synth_recipe
	@mkdir -p $(@D)/logs $(@D)/reports
	@stage_hash=$$( (echo '$(DONT_USE)'; cat $(inputs)) | sha256sum | cut -d' ' -f1); \
	last_hash=$$(cat $(@D)/synth.inputs 2>/dev/null || cat $@ 2>/dev/null); \
	if [ -f $@ ] && [ -f $(@D)/synth.odb ] && [ "$$last_hash" = "$$stage_hash" ]; then \
	  echo "$(level) synth: unchanged"; \
	else \
	  echo "$(level) synth"; start=$$(date +%s); \
	  old_netlist=$$( [ -f $(@D)/synth.v ] && $(call netlist_hash,$(@D)/synth.v)); \
	  results=$(@D)/orfs/results/asap7/$(level)/base; \
	  { MAKEFLAGS= $(call orfs,$(level)) clean_synth && MAKEFLAGS= $(call orfs,$(level)) synth; } \
	    > $(@D)/logs/synth.log 2>&1 || { grep -n '\*\*\*' $(@D)/logs/synth.log; tail -20 $(@D)/logs/synth.log; exit 1; }; \
	  cp $$results/1_2_yosys.v $(@D)/synth.v; \
	  cp $$results/1_synth.odb $(@D)/synth.odb; \
	  cp $(@D)/orfs/reports/asap7/$(level)/base/synth_stat.txt $(@D)/reports/synth_stat.txt; \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/logs/synth.time; \
	  echo $$stage_hash > $(@D)/synth.inputs; \
	  if [ -f $@ ] && [ "$$old_netlist" = "$$($(call netlist_hash,$(@D)/synth.v))" ]; then \
	    echo "$(level) synth: same netlist, later stages kept"; \
	  else \
	    echo $$stage_hash > $@; \
	  fi; \
	fi
	@awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ {count = $$1} END {print "$(level) cells at synthesis: " count}' $(@D)/reports/synth_stat.txt
endef

# One openroad stage. Its script comes first among its inputs and its input database belongs
# to the stamp among them.
define stage_recipe
	@mkdir -p $(@D)/logs $(@D)/reports
	@stage_hash=$$( (echo "$$LIB_FILES"; [ -z "$$FAST_LIB_FILES" ] || echo "$$FAST_LIB_FILES"; cat $(inputs)) \
	  | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(output) ] && [ "$$(cat $@)" = "$$stage_hash" ]; then \
	  echo "$(level) $(stage): unchanged"; \
	else \
	  echo "$(level) $(stage)"; start=$$(date +%s); \
	  LEVEL=$(level) VIEW=$(view) BUILD_DIR=$(abspath $(@D)) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(CURDIR)/flow/constraints/$(level).$(or $(sdc_mode),func).sdc \
	  STAGE_INPUT=$(abspath $(patsubst %.stamp,%.odb,$(filter %.stamp,$^))) STAGE_OUTPUT=$(abspath $(@:.stamp=.odb)) \
	    openroad -no_init -exit -threads $(THREADS) $(firstword $(inputs)) > $(@D)/logs/$(stage).log 2>&1 \
	    || { tail -20 $(@D)/logs/$(stage).log; exit 1; }; \
	  echo "$(stage) $$(( $$(date +%s) - start )) s" > $(@D)/logs/$(stage).time; \
	  echo $$stage_hash > $@; \
	fi
endef

# GDS
# The DEF is streamed with the cells' layouts and those of the level's macros. The technology
# file gets the LEF paths relative to the DEF's folder, where KLayout looks for them.
define gds_recipe
	@stage_hash=$$( (echo '$(gds_cells)'; cat $(inputs)) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(@D)/final.gds ] && [ "$$(cat $@)" = "$$stage_hash" ]; then \
	  echo "$(level) gds: unchanged"; \
	else \
	  echo "$(level) gds"; \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(gds_lefs) --reference-dir $(abspath $(@D)) \
	    > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }; \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(level) -rd in_def=$(abspath $(@D))/final.def \
	    -rd in_files="$(gds_cells)" -rd seal_file= -rd out_file=$(abspath $(@D))/final.gds \
	    -rd tech_file=$(abspath $(@D))/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    >> $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }; \
	  if grep -q '^\[ERROR\]\|^ERROR' $(@D)/logs/gds.log; then grep '^\[ERROR\]\|^ERROR' $(@D)/logs/gds.log | head; exit 1; fi; \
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

tile_rtl = $(RTL_DIR)/kfdp_pkg.sv $(RTL_DIR)/kfdp_clock_gate.sv $(sort $(wildcard $(RTL_DIR)/kfdp_tile*.sv))
$(tile)/synth.stamp: $(tile_rtl) flow/kfdp_tile/config.mk \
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

# clock tree, routing and the final database
# These stages time the fast corner for hold beside the slow one. The views are private to each
# stage, so that the stages before them keep their hashes.
tile_backend = $(tile_common) flow/scripts/corners.tcl flow/kfdp_tile/backend.tcl
$(tile)/cts.stamp: flow/scripts/cts.tcl $(tile)/placed.stamp $(tile_backend) flow/kfdp_tile/clock_leaves.tcl
$(tile)/groute.stamp: flow/scripts/groute.tcl $(tile)/cts.stamp $(tile_backend)
$(tile)/route.stamp: flow/scripts/droute.tcl $(tile)/groute.stamp $(tile_backend)
$(tile)/route.stamp: private THREADS = 12
# The last misses are mended by threshold swaps on the routed database, which need no routing,
# and by wider drivers, which are placed and routed again.
$(tile)/eco.stamp: flow/scripts/eco.tcl $(tile)/route.stamp $(tile_backend) flow/scripts/extract.tcl
$(tile)/eco.stamp: private THREADS = 6
$(tile)/final.stamp: flow/scripts/final.tcl $(tile)/eco.stamp $(tile_backend)
$(tile)/cts.stamp $(tile)/groute.stamp $(tile)/route.stamp $(tile)/eco.stamp $(tile)/final.stamp: \
  private export FAST_LIB_FILES = $(call liberty,kfdp_tile,BC)

$(tile)/gds.stamp: $(tile)/final.stamp
$(tile)/gds.stamp: gds_lefs = $(call orfs_var,kfdp_tile,TECH_LEF) $(call orfs_var,kfdp_tile,SC_LEF) \
  $(call orfs_var,kfdp_tile,ADDITIONAL_LEFS)
$(tile)/gds.stamp: gds_cells = $(call orfs_var,kfdp_tile,GDS_FILES)
$(tile)/gds.stamp: FORCE
	$(gds_recipe)

# abstract
# The views come from the final database, or from the placed one (TILE_ABSTRACT=placed) so that
# the top can start before the tile is routed.
TILE_ABSTRACT ?= final
# One session for each corner's view, because with several corners loaded every view gets the
# slow corner's clock to output.
$(tile)/abstract_slow.stamp: flow/scripts/abstract.tcl $(tile)/$(TILE_ABSTRACT).stamp $(tile_common)
$(tile)/abstract_slow.stamp: view = slow
$(tile)/abstract_slow.stamp: output = $(tile)/kfdp_tile_slow.lib
$(tile)/abstract_typical.stamp: flow/scripts/abstract.tcl $(tile)/$(TILE_ABSTRACT).stamp $(tile_common)
$(tile)/abstract_typical.stamp: view = typical
$(tile)/abstract_typical.stamp: output = $(tile)/kfdp_tile_typical.lib
$(tile)/abstract_typical.stamp: export LIB_FILES = $(call liberty,kfdp_tile,TC)
$(tile)/abstract_fast.stamp: flow/scripts/abstract.tcl $(tile)/$(TILE_ABSTRACT).stamp $(tile_common)
$(tile)/abstract_fast.stamp: view = fast
$(tile)/abstract_fast.stamp: output = $(tile)/kfdp_tile_fast.lib
$(tile)/abstract_fast.stamp: export LIB_FILES = $(call liberty,kfdp_tile,BC)
$(tile)/kfdp_tile.lef $(tile)/kfdp_tile_slow.lib: $(tile)/abstract_slow.stamp ;
$(tile)/kfdp_tile_typical.lib: $(tile)/abstract_typical.stamp ;
$(tile)/kfdp_tile_fast.lib: $(tile)/abstract_fast.stamp ;
# The top's netlist takes only the tile's outline and pins from the abstract, so a new abstract
# with the same pins, as from the routed tile, leaves it as it is. The top's database keeps the
# obstructions of the abstract that its floorplan read, and its ECO stage, ahead of its route,
# adds those of the present abstract (flow/kfdp_top/tile_master.tcl).
$(tile)/kfdp_tile.pins: $(tile)/kfdp_tile.lef
	@sed '/^  OBS/,/^  END/d' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-tile: $(tile)/synth.stamp
floorplan-tile: $(tile)/pins.stamp
place-tile: $(tile)/placed.stamp
route-tile: $(tile)/final.stamp $(tile)/gds.stamp
report-tile: $(tile)/report.stamp
	@cat $(tile)/reports/place_summary.txt
abstract-tile: $(tile)/abstract_slow.stamp $(tile)/abstract_typical.stamp $(tile)/abstract_fast.stamp

# top
# The top reads the tile as a black box through the abstract of the tile's latest stage. Its
# synthesis takes only the tile's pins from the abstract and maps without ABC, so it hashes the
# LEF's outline and pins alone, and the tile's timing views reach the top's later stages when
# they run.
top = $(BUILD)/kfdp_top
top_common = flow/scripts/stage.tcl flow/plan.tcl flow/kfdp_top/settings.tcl flow/constraints/kfdp_top.func.sdc
$(top)/%.stamp: level = kfdp_top
$(top)/%.stamp: export LIB_FILES = $(call liberty,kfdp_top)

$(top)/synth.stamp: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/kfdp_top/config.mk flow/constraints/kfdp_top.func.sdc \
  $(tile)/kfdp_tile.pins FORCE
	$(synth_recipe)

$(top)/floorplan.stamp: flow/kfdp_top/floorplan.tcl $(top)/synth.stamp $(top_common)
$(top)/scan_swap.stamp: flow/scripts/scan_swap.tcl $(top)/floorplan.stamp $(top_common)
$(top)/macros.stamp: flow/kfdp_top/macros.tcl $(top)/scan_swap.stamp $(top_common)
$(top)/taps.stamp: flow/scripts/tapcell.tcl $(top)/macros.stamp $(top_common)
$(top)/pdn.stamp: flow/kfdp_top/pdn.tcl $(top)/taps.stamp $(top_common)
$(top)/pins.stamp: flow/kfdp_top/pins.tcl $(top)/pdn.stamp $(top_common)
$(top)/global_place.stamp: flow/scripts/global_place.tcl $(top)/pins.stamp $(top_common)
$(top)/scan_stitch.stamp: flow/kfdp_top/scan_stitch.tcl $(top)/global_place.stamp $(top_common)
$(top)/resize.stamp: flow/scripts/resize.tcl $(top)/scan_stitch.stamp $(top_common) flow/kfdp_top/resize.tcl
$(top)/placed.stamp: flow/kfdp_top/detail_place.tcl $(top)/resize.stamp $(top_common)
$(top)/report.stamp: flow/scripts/report_place.tcl $(top)/placed.stamp $(top_common)
$(top)/report.stamp: output = $(top)/reports/place_summary.txt

# clock tree, routing and the final database
# The top's tree for the tiles is balanced against the routed tile's insertion delay.
# The tile's timing views are read from the clock tree on, so their content belongs to these stages.
top_backend = $(top_common) flow/scripts/corners.tcl flow/kfdp_top/backend.tcl $(tile)/kfdp_tile_slow.lib \
  $(tile)/kfdp_tile_fast.lib
$(tile)/clock_insertion.tcl: $(tile)/final.stamp ;
$(top)/cts.stamp: flow/scripts/cts.tcl $(top)/placed.stamp $(top_backend) flow/kfdp_top/clock.tcl \
  $(tile)/clock_insertion.tcl
# Pin access and detailed routing of the top run on more threads, each count fixed so that a
# rerun gives the same result.
# The top has a global-route script of its own, whose hold repair runs on placement parasitics.
$(top)/groute.stamp: flow/kfdp_top/groute.tcl $(top)/cts.stamp $(top_backend)
$(top)/groute.stamp: private THREADS = 8
$(top)/route.stamp: flow/scripts/droute.tcl $(top)/groute.stamp $(top_backend)
$(top)/route.stamp: private THREADS = 14
# The top's last misses are mended on the routed database: the trunk's taps are balanced by
# buffer chains, setup by threshold swaps, which keep every cell's footprint and pins, slew by
# repair_design and hold by buffers, and the new cells are placed and routed again.
# The stage first brings the tile master's obstructions to the tile's present LEF
# (tile_master.tcl), since the earlier stages keep those of the LEF that the floorplan read.
$(top)/eco.stamp: flow/kfdp_top/eco.tcl $(top)/route.stamp $(top_backend) flow/scripts/extract.tcl \
  flow/kfdp_top/eco_hold.tcl flow/kfdp_top/eco_clock.tcl flow/kfdp_top/tile_master.tcl $(tile)/kfdp_tile.lef
$(top)/eco.stamp: private THREADS = 12
# The routed database then gets the tile's master of its present LEF in place of the old one.
$(top)/master.stamp: flow/kfdp_top/master.tcl $(top)/eco.stamp $(top_common) flow/kfdp_top/tile_master.tcl \
  $(tile)/kfdp_tile.lef
$(top)/final.stamp: flow/scripts/final.tcl $(top)/master.stamp $(top_backend)
$(top)/cts.stamp $(top)/groute.stamp $(top)/route.stamp $(top)/eco.stamp $(top)/final.stamp: \
  private export FAST_LIB_FILES = $(call liberty,kfdp_top,BC)

$(top)/gds.stamp: $(top)/final.stamp $(tile)/gds.stamp
$(top)/gds.stamp: gds_lefs = $(call orfs_var,kfdp_top,TECH_LEF) $(call orfs_var,kfdp_top,SC_LEF) \
  $(call orfs_var,kfdp_top,ADDITIONAL_LEFS)
$(top)/gds.stamp: gds_cells = $(call orfs_var,kfdp_top,GDS_FILES) $(abspath $(tile))/final.gds
$(top)/gds.stamp: FORCE
	$(gds_recipe)

# The power sources that signoff reads are written from the grid's bump pins and committed, so
# the pdn stage's pins are held to them.
.PHONY: check-power-sources
check-power-sources: $(top)/pdn.stamp
	@GRID_DB=$(top)/pdn.odb SOURCES_FILE=$(top)/power_sources.toml \
	  openroad -no_init -exit flow/kfdp_top/power_sources.tcl > $(top)/logs/power_sources.log 2>&1 \
	  || { tail -5 $(top)/logs/power_sources.log; exit 1; }
	@if cmp -s $(top)/power_sources.toml signoff/kfdp_top.power.toml; then \
	  echo "power sources: signoff/kfdp_top.power.toml matches the pdn stage's bump pins"; \
	else \
	  echo "power sources: signoff/kfdp_top.power.toml differs from the pdn stage's bump pins"; exit 1; \
	fi

synth-top: $(top)/synth.stamp
floorplan-top: $(top)/pins.stamp
place-top: $(top)/placed.stamp
route-top: $(top)/final.stamp $(top)/gds.stamp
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
# Model tests, the bench, coverage and mutants of the top, the tile placed and held to its
# floorplan, and both levels' constraints held to their limits by signoff's early run. Each
# signoff run gets its own folder because a run empties it.
.PHONY: ci test bench bench-top bench-tile early-tile early-top ci-synth-top ci-early-top
SIGNOFF_CORES = 8
ci_out = $(BUILD)/signoff/ci

test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench: bench-top bench-tile

bench-top:
	signoff run signoff/kfdp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_out)/top

bench-tile:
	signoff run signoff/kfdp_tile.toml --only lock,design -j $(SIGNOFF_CORES) --out $(ci_out)/tile

early-tile: $(tile)/placed.stamp
	signoff run signoff/kfdp_tile.toml --early $(tile)/placed.odb -j $(SIGNOFF_CORES) --out $(ci_out)/early_tile

early-top: $(top)/synth.stamp $(tile)/abstract_typical.stamp $(tile)/abstract_fast.stamp
	signoff run signoff/kfdp_top.toml --early $(top)/synth.v -j $(SIGNOFF_CORES) --out $(ci_out)/early_top

# The top's synthesis reads only the tile's outline and pins, which are fixed at the tile's pin
# stage, so CI synthesizes the top from an abstract of that stage while the tile is placed. The
# placed tile's abstract then leaves kfdp_tile.pins as it is, and the top's synthesis unchanged.
# The top's early run reads the views of the placed tile, so that CI stops short of routing.
ci-synth-top: $(tile)/pins.stamp
	$(MAKE) --no-print-directory $(top)/synth.stamp TILE_ABSTRACT=pins

ci-early-top: ci-synth-top $(tile)/placed.stamp
	$(MAKE) --no-print-directory early-top TILE_ABSTRACT=placed

# The parts run side by side, each with its output kept together, and a failed part stops none
# of the others, so that every failure is shown. The parts are mostly single-threaded, so each
# signoff run gets half of the host's cores.
CI_JOBS = $(shell nproc)
ci_parts = ci-early-top early-tile check-floorplan-tile bench-top bench-tile test

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target \
	  SIGNOFF_CORES=$$(( ($(CI_JOBS) + 1) / 2 )) $(ci_parts)
	@echo "ci: 6 passed, 0 failed"

# hand-off views
# Both levels are handed off from their final databases, one folder a level in HANDOFF, and the
# top's folder carries the tile's views too, because its netlist instantiates kfdp_tile. The
# tile's LEF and Liberty are its abstract, the views that the top was built and signed off with.
.PHONY: views
HANDOFF ?= $(BUILD)/handoff
view_work = $(HANDOFF)/work
tile_views = $(view_work)/kfdp_tile
top_views = $(view_work)/kfdp_top
corner_views = SS:slow TT:typical FF:fast
level_views = $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_files = $(addprefix $(HANDOFF)/kfdp_tile/,$(call level_views,kfdp_tile)) \
  $(addprefix $(HANDOFF)/kfdp_top/,$(call level_views,kfdp_top)) \
  $(addprefix $(HANDOFF)/kfdp_top/kfdp_tile/,$(call level_views,kfdp_tile))

# constraints of each mode
# Each mode is read on the routed tree at both corners and written out resolved.
tile_sdcs = $(tile_views)/sdc_func.stamp $(tile_views)/sdc_shift.stamp
$(tile_sdcs): $(tile_views)/sdc_%.stamp: flow/scripts/mode_sdc.tcl $(tile)/final.stamp flow/scripts/corners.tcl \
  flow/scripts/stage.tcl flow/constraints/kfdp_tile.%.sdc FORCE
	$(stage_recipe)
$(tile_sdcs): private level = kfdp_tile
$(tile_sdcs): private export LIB_FILES = $(call liberty,kfdp_tile)
$(tile_sdcs): private export FAST_LIB_FILES = $(call liberty,kfdp_tile,BC)

top_sdcs = $(top_views)/sdc_func.stamp $(top_views)/sdc_shift.stamp
$(top_sdcs): $(top_views)/sdc_%.stamp: flow/scripts/mode_sdc.tcl $(top)/final.stamp flow/scripts/corners.tcl \
  flow/scripts/stage.tcl flow/constraints/kfdp_top.%.sdc $(tile)/kfdp_tile_slow.lib $(tile)/kfdp_tile_fast.lib FORCE
	$(stage_recipe)
$(top_sdcs): private level = kfdp_top
$(top_sdcs): private export LIB_FILES = $(call liberty,kfdp_top)
$(top_sdcs): private export FAST_LIB_FILES = $(call liberty,kfdp_top,BC)

$(tile_sdcs) $(top_sdcs): private sdc_mode = $(patsubst sdc_%.stamp,%,$(@F))
$(tile_sdcs) $(top_sdcs): private stage = $(basename $(@F))
$(tile_sdcs) $(top_sdcs): private output = $(@D)/$(level).$(sdc_mode).sdc

# the top's timing models
# The abstract's script serves the top too, one corner a session, with the tiles timed by their
# own Liberty views of that corner.
top_models = $(top_views)/model_slow.stamp $(top_views)/model_typical.stamp $(top_views)/model_fast.stamp
$(top_models): $(top_views)/model_%.stamp: flow/scripts/abstract.tcl $(top)/final.stamp $(top_common) \
  $(tile)/kfdp_tile_%.lib FORCE
	$(stage_recipe)
$(top_models): private level = kfdp_top
$(top_models): private view = $(patsubst model_%.stamp,%,$(@F))
$(top_models): private stage = $(basename $(@F))
$(top_models): private output = $(@D)/kfdp_top_$(view).lib
$(top_views)/model_slow.stamp: private export LIB_FILES = $(call liberty,kfdp_top)
$(top_views)/model_typical.stamp: private export LIB_FILES = $(call liberty,kfdp_top,TC)
$(top_views)/model_fast.stamp: private export LIB_FILES = $(call liberty,kfdp_top,BC)

# Each session of the top holds about 4 GB, so they run one after another under make -j too.
$(top_views)/model_typical.stamp: | $(top_views)/model_slow.stamp
$(top_views)/model_fast.stamp: | $(top_views)/model_typical.stamp
$(top_views)/sdc_func.stamp: | $(top_views)/model_fast.stamp
$(top_views)/sdc_shift.stamp: | $(top_views)/sdc_func.stamp

# packages
# The platform has one set of extraction rules, which the final stage and signoff use at every
# corner, so each corner's SPEF is the final stage's extraction under that corner's name, with a
# comment that says so.
define package_recipe
	@set -e; package=$(HANDOFF)/$(level); \
	stage_hash=$$( (echo '$(corner_views)'; cat $(inputs)) | sha256sum | cut -d' ' -f1); \
	complete=1; \
	for file in $(call level_views,$(level)); do [ -s $$package/$$file ] || complete=0; done; \
	if [ -f $@ ] && [ $$complete = 1 ] && [ "$$(cat $@)" = "$$stage_hash" ]; then \
	  echo "$(level) package: unchanged"; \
	else \
	  echo "$(level) package"; \
	  mkdir -p $$package; \
	  cp $(source)/final.gds $$package/$(level).gds; \
	  cp $(source)/final.v $$package/$(level).v; \
	  cp $(models)/$(level).lef $$package/$(level).lef; \
	  cp $(@D)/$(level).func.sdc $(@D)/$(level).shift.sdc $$package/; \
	  for pair in $(corner_views); do \
	    corner=$${pair%:*}; view=$${pair#*:}; \
	    cp $(models)/$(level)_$$view.lib $$package/$(level)_$$corner.lib; \
	    sed "1a // corner $$corner, extracted with rcx_patterns.rules, the ASAP7 platform's only extraction rules" \
	      $(source)/final.spef > $$package/$(level)_$$corner.spef; \
	  done; \
	  $(extra) \
	  echo $$stage_hash > $@; \
	fi
endef

$(tile_views)/package.stamp: $(tile)/gds.stamp $(tile)/abstract_slow.stamp $(tile)/abstract_typical.stamp \
  $(tile)/abstract_fast.stamp $(tile_sdcs) FORCE
	@if [ "$(TILE_ABSTRACT)" != final ]; then echo "views: the tile's abstract must come from final.odb"; exit 1; fi
	$(package_recipe)
$(tile_views)/package.stamp: private level = kfdp_tile
$(tile_views)/package.stamp: private source = $(tile)
$(tile_views)/package.stamp: private models = $(tile)

$(top_views)/package.stamp: $(top)/gds.stamp $(top_models) $(top_sdcs) $(tile_views)/package.stamp FORCE
	$(package_recipe)
$(top_views)/package.stamp: private level = kfdp_top
$(top_views)/package.stamp: private source = $(top)
$(top_views)/package.stamp: private models = $(top_views)
$(top_views)/package.stamp: private extra = rm -rf $$package/kfdp_tile; mkdir $$package/kfdp_tile; \
  ln $(HANDOFF)/kfdp_tile/* $$package/kfdp_tile/;

views: $(tile_views)/package.stamp $(top_views)/package.stamp
	@missing=""; \
	for file in $(handoff_files); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi
	@ls -l $(HANDOFF)/kfdp_tile $(HANDOFF)/kfdp_top $(HANDOFF)/kfdp_top/kfdp_tile

# congestion
# A quick global route of the top's clock-tree database, summed over 40 um squares.
.PHONY: congestion-top
congestion-top: export LIB_FILES = $(call liberty,kfdp_top)
congestion-top: export FAST_LIB_FILES = $(call liberty,kfdp_top,BC)
congestion-top: $(top)/cts.stamp
	LEVEL=kfdp_top BUILD_DIR=$(abspath $(top)) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(CURDIR)/flow/constraints/kfdp_top.func.sdc STAGE_INPUT=$(abspath $(top))/cts.odb \
	  REPORT=$(abspath $(top))/reports/congestion_quick.rpt \
	  openroad -no_init -exit -threads $(THREADS) scripts/congestion.tcl > $(top)/logs/congestion_quick.log 2>&1
	$(PYTHON) scripts/congestion_squares.py $(top)/reports/congestion_quick.rpt

# own checks
# What signoff does not measure: chains flushed on the final netlists, control outputs known
# after reset in a four-state simulation of the RTL, and the figures below.
.PHONY: scan-tile scan-top xcheck
SCAN_JOBS = 3
$(tile)/final.v: $(tile)/final.stamp ;
$(top)/final.v: $(top)/final.stamp ;

scan-tile: $(tile)/final.v
	$(PYTHON) scripts/scan_shift.py kfdp_tile $(tile)/final.v --out $(BUILD)/scan/kfdp_tile --jobs $(SCAN_JOBS)

scan-top: $(top)/final.v $(tile)/final.v
	$(PYTHON) scripts/scan_shift.py kfdp_top $(top)/final.v --tile $(tile)/final.v --out $(BUILD)/scan/kfdp_top \
	  --jobs $(SCAN_JOBS)

xcheck:
	$(PYTHON) scripts/xcheck.py --out $(BUILD)/xcheck

# flat timing, clock arrivals and threshold mix across the hierarchy
# The tiles are read as their netlists, so every view of the tile's model is left out of the
# corner's Liberty files. The SPEF paths default to the extraction of each level's sign-off run,
# whose corners the kit names SS and FF.
.PHONY: flat-timing clock-tree slvt check-floorplan-final
TOP_NETLIST ?= $(top)/final.v
TILE_NETLIST ?= $(tile)/final.v
TOP_SPEF_SLOW ?= $(BUILD)/signoff/kfdp_top/parasitics/SS.spef
TILE_SPEF_SLOW ?= $(BUILD)/signoff/kfdp_tile/parasitics/SS.spef
TOP_SPEF_FAST ?= $(BUILD)/signoff/kfdp_top/parasitics/FF.spef
TILE_SPEF_FAST ?= $(BUILD)/signoff/kfdp_tile/parasitics/FF.spef
FLAT_JOBS = 2
# ideal only while the levels have no clock tree
FLAT_CLOCKS ?= propagated
flat_liberty = $(filter-out %/kfdp_tile_slow.lib %/kfdp_tile_typical.lib %/kfdp_tile_fast.lib,$(call liberty,kfdp_top,$(1)))
flat_sta = $(PYTHON) scripts/flat_sta.py --top-netlist '$(TOP_NETLIST)' --tile-netlist '$(TILE_NETLIST)' \
  --top-spef-slow '$(TOP_SPEF_SLOW)' --tile-spef-slow '$(TILE_SPEF_SLOW)' \
  --top-spef-fast '$(TOP_SPEF_FAST)' --tile-spef-fast '$(TILE_SPEF_FAST)' \
  --liberty-slow '$(call flat_liberty,WC)' --liberty-fast '$(call flat_liberty,BC)' --jobs $(FLAT_JOBS) --clocks $(FLAT_CLOCKS)

flat-timing:
	$(flat_sta) --checks timing --out $(BUILD)/flat/timing

CLOCK_TREE_OUT ?= $(BUILD)/flat/clocks
clock-tree:
	$(flat_sta) --checks clocks --modes func --out $(CLOCK_TREE_OUT)

# The same check on the top's clock-tree stage, before routing, with its netlist and placement
# parasitics against the routed tile.
.PHONY: clock-tree-cts
$(top)/cts_views.stamp: flow/scripts/estimate_views.tcl $(top)/cts.stamp $(top_backend)
$(top)/cts_views.stamp: level = kfdp_top
$(top)/cts_views.stamp: output = $(top)/cts_views.v
$(top)/cts_views.stamp: export VIEW_BASE = $(abspath $(top))/cts_views
$(top)/cts_views.stamp: private export FAST_LIB_FILES = $(call liberty,kfdp_top,BC)
clock-tree-cts: $(top)/cts_views.stamp
	$(MAKE) --no-print-directory clock-tree TOP_NETLIST=$(top)/cts_views.v TOP_SPEF_SLOW=$(top)/cts_views_slow.spef \
	  TOP_SPEF_FAST=$(top)/cts_views_fast.spef CLOCK_TREE_OUT=$(BUILD)/flat/clocks_cts

slvt:
	$(PYTHON) scripts/slvt_share.py $(TOP_NETLIST) $(TILE_NETLIST)

check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py kfdp_tile $(tile) --odb $(tile)/final.odb
	$(PYTHON) scripts/check_floorplan.py kfdp_top $(top) --odb $(top)/final.odb --lef $(tile)/kfdp_tile.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# idle power
# The ratio is taken on the final netlists of both levels with the extraction of each level's
# sign-off run, the tile's read onto every tile instance. The platform has one set of extraction
# rules, so signoff writes one extraction under the name of each corner, TT among them. The
# gate-level build alone takes about 50 minutes and 7 GB on three threads.
.PHONY: idle-power
POWER_THREADS = 3
TOP_SPEF ?= $(BUILD)/signoff/kfdp_top/parasitics/TT.spef
TILE_SPEF ?= $(BUILD)/signoff/kfdp_tile/parasitics/TT.spef
POWER_OUT ?= $(BUILD)/power

idle-power: $(TOP_NETLIST) $(TILE_NETLIST)
	$(PYTHON) scripts/idle_power.py --top-netlist '$(TOP_NETLIST)' --tile-netlist '$(TILE_NETLIST)' \
	  --top-spef '$(TOP_SPEF)' --tile-spef '$(TILE_SPEF)' --threads $(POWER_THREADS) --out $(POWER_OUT)

# sign-off
# Each level's run goes to signoff's own folder, where the top's check of its levels finds the
# tile's. make signoff first builds both levels to GDS with their hand-off views, so that nothing
# below builds a stage. Then it runs each level's run and each own script as a verdict target,
# SIGNOFF_SLOTS at a time, each with its log in build/verdicts/: the tile's run before the top's,
# flat timing, clock arrivals and idle power after both, since they read the runs' parasitics, and
# the scripts that read only the final netlists beside the runs. Both runs record their figures in
# runs/signoff.csv. make signoff fails if any run or script fails, and lists each one.
.PHONY: signoff signoff-tile signoff-top
SIGNOFF_SLOTS = 2
SIGNOFF_RECORD ?=
verdicts = $(BUILD)/verdicts
signoff-tile: $(tile)/gds.stamp abstract-tile
	signoff run signoff/kfdp_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top: $(top)/gds.stamp
	signoff run signoff/kfdp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

own_checks = check-floorplan-final check-power-sources scan-tile scan-top xcheck flat-timing clock-tree slvt idle-power
signoff_checks = signoff-tile signoff-top $(own_checks)
verdict_targets = $(addprefix verdict-,$(signoff_checks))
.PHONY: $(verdict_targets)
$(verdict_targets): verdict-%:
	@echo "signoff: $* started $$(date -u +%H:%M:%S)"
	@if $(MAKE) --no-print-directory $* SIGNOFF_RECORD=--record > $(verdicts)/$*.log 2>&1; then \
	  touch $(verdicts)/$*.pass; echo "signoff: $* passed $$(date -u +%H:%M:%S)"; \
	else \
	  echo "signoff: $* failed $$(date -u +%H:%M:%S), see $(verdicts)/$*.log"; \
	fi
verdict-signoff-top: verdict-signoff-tile
verdict-flat-timing verdict-clock-tree verdict-idle-power: verdict-signoff-tile verdict-signoff-top

signoff:
	@rm -rf $(verdicts)
	@mkdir -p $(verdicts)
	@if ! $(MAKE) --no-print-directory views > $(verdicts)/views.log 2>&1; then \
	  echo "signoff: failed: views, see $(verdicts)/views.log"; exit 1; \
	fi
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) $(verdict_targets)
	@failed=""; \
	for check in $(signoff_checks); do \
	  [ -f $(verdicts)/$$check.pass ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"
