# Poplin-CCE implementation flow: cell list, synthesis, floorplan, power grid, scan, placement, views

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON ?= python3
SIGNOFF ?= signoff
SYNTH_MAPPING ?= area
export FLOW_HOME
export BUILD_ROOT := $(BUILD)
export TMPDIR := /tmp

LIB := $(BUILD)/lib
PIPE := $(BUILD)/cce_pipe
TOP := $(BUILD)/cce
STAGES := floorplan power scan place
LIBERTY_SOURCES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_[SFT][SFT]_nldm_2*.lib*)

# Threads for each stage; a run repeats exactly only at the same count. The top's stages up to
# placement run beside the pipe's routing (make -j2), so they take six and the pipe's eight: the two
# then fit the machine's 15 cores. FLOW_THREADS set on the command line overrides every stage.
SIX_THREAD_STAGES := cce:floorplan cce:power cce:scan cce:place cce_pipe:abstract_placed_SS
stage_threads = $(or $(FLOW_THREADS),$(if $(filter $(1):$(2),$(SIX_THREAD_STAGES)),6,8))
# Each stage's time and peak memory go to build/stage_resources.log, from which runs side by side are planned
TIME ?= /usr/bin/time
run_openroad = LEVEL=$(1) FLOW_THREADS=$(call stage_threads,$(1),$(3)) $(TIME) -a -o $(BUILD)/stage_resources.log \
  -f "$(1) $(3): %e s, peak %M KB, $(call stage_threads,$(1),$(3)) threads" $(OPENROAD) -no_init -exit $(2) 2>&1 | tee $(BUILD)/$(1)/$(3).log

.PHONY: all lib pins synth synth-pipe synth-top outline outline-derive pipe top floorplan-% power-% scan-% place-% shift-% \
        cts-% grt-% route-% eco-% final-% gds-% \
        abstract picture picture-pipe picture-top picture-routed bumps check-floorplan-% ci-flow early test clean-pipe clean-top

all: pipe

# Approved cells and run-time Liberty copies
lib: $(LIB)/approved_cells.txt
$(LIB)/approved_cells.txt: scripts/cell_list.py
	mkdir -p $(LIB)/liberty
	$(PYTHON) scripts/cell_list.py --platform $(PLATFORM_DIR) --out $(LIB)
	for source in $(LIBERTY_SOURCES); do \
	  name=$$(basename $$source .gz); \
	  case $$source in *.gz) gzip -dc $$source > $(LIB)/liberty/$$name ;; *) cp $$source $(LIB)/liberty/$$name ;; esac; \
	done

pins: scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --out pins

# Synthesis. Each level's netlist depends on the RTL files of its own design list, so that a change
# at the top leaves the pipe's netlist as it is.
level_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('designs/$(1).json'))['files'] if not f.startswith('rtl/macros/')))")

synth: synth-pipe synth-top
synth-pipe: $(PIPE)/synth_cells.rpt
synth-top: $(TOP)/synth_cells.rpt

.SECONDEXPANSION:
$(BUILD)/%/synth.v: flow/synth.tcl flow/synth/cce_clock_gate_map.v designs/%.json $$(call level_rtl,$$*) $(LIB)/approved_cells.txt
	mkdir -p $(BUILD)/$*
	LEVEL=$* OUT_DIR=$(BUILD)/$* LIB_DIR=$(LIB) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=952 \
	  SYNTH_MAPPING=$(SYNTH_MAPPING) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD)/$*/synth.log > /dev/null

$(BUILD)/%/synth_cells.rpt: $(BUILD)/%/synth.v
	$(PYTHON) scripts/count_cells.py $< --approved $(LIB)/approved_cells.txt \
	  --macro fakeram7_64x256 --macro fakeram7_64x28 --macro cce_pipe > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	head -9 $@

# Outlines of both levels. They were derived from the pipe's synthesized area by scripts/outline.py
# and are frozen in flow/outline.tcl since RTL freeze; make outline-derive writes them afresh.
outline: $(PIPE)/outline.tcl
$(PIPE)/outline.tcl: flow/outline.tcl
	mkdir -p $(PIPE)
	cp $< $@
outline-derive: $(PIPE)/synth_cells.rpt scripts/outline.py pins/cce.south.pins pins/cce_pipe.south.pins
	$(PYTHON) scripts/outline.py --stat $(PIPE)/synth_stat.rpt --platform $(PLATFORM_DIR) --out $(PIPE)/outline_derived.tcl

# OpenROAD stages, each from the previous stage's database
floorplan-%: $(BUILD)/%/floorplan.odb ;
power-%: $(BUILD)/%/power.odb ;
scan-%: $(BUILD)/%/scan.odb ;
place-%: $(BUILD)/%/place.odb ;

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth_cells.rpt $(PIPE)/outline.tcl flow/stages/floorplan.tcl flow/lib.tcl flow/%/setup.tcl \
                          flow/%/floorplan.tcl constraints/%.sdc $$(wildcard pins/$$*.*.pins)
	$(call run_openroad,$*,flow/stages/floorplan.tcl,floorplan)
$(BUILD)/%/power.odb: $(BUILD)/%/floorplan.odb flow/stages/power.tcl
	$(call run_openroad,$*,flow/stages/power.tcl,power)
$(BUILD)/%/scan.odb: $(BUILD)/%/power.odb flow/stages/scan.tcl
	$(call run_openroad,$*,flow/stages/scan.tcl,scan)
$(BUILD)/%/place.odb: $(BUILD)/%/scan.odb flow/stages/place.tcl flow/stitch_scan.tcl
	$(call run_openroad,$*,flow/stages/place.tcl,place)
	$(PYTHON) scripts/count_cells.py $(BUILD)/$*/place.v --approved $(LIB)/approved_cells.txt \
	  --macro fakeram7_64x256 --macro fakeram7_64x28 --macro cce_pipe > $(BUILD)/$*/place_cells.rpt || { cat $(BUILD)/$*/place_cells.rpt; exit 1; }
	head -9 $(BUILD)/$*/place_cells.rpt

# Clock tree, global and detailed route, fill and the final views, each from the previous stage
cts-%: $(BUILD)/%/cts.odb ;
grt-%: $(BUILD)/%/grt.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/eco.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/stages/cts.tcl flow/%/clock.tcl
	$(call run_openroad,$*,flow/stages/cts.tcl,cts)
$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/stages/grt.tcl
	$(call run_openroad,$*,flow/stages/grt.tcl,grt)
$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb flow/stages/route.tcl
	$(call run_openroad,$*,flow/stages/route.tcl,route)
# The ECO round on the routed database: repair on the extracted wires and routing of what changed
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb flow/stages/eco.tcl flow/%/eco.tcl
	$(call run_openroad,$*,flow/stages/eco.tcl,eco)
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.sdc: $(BUILD)/%/eco.odb flow/stages/final.tcl
	$(call run_openroad,$*,flow/stages/final.tcl,final)
	$(PYTHON) scripts/count_cells.py $(BUILD)/$*/final.v --approved $(LIB)/approved_cells.txt \
	  --macro fakeram7_64x256 --macro fakeram7_64x28 --macro cce_pipe > $(BUILD)/$*/final_cells.rpt || { cat $(BUILD)/$*/final_cells.rpt; exit 1; }
	head -9 $(BUILD)/$*/final_cells.rpt

# GDS from the final DEF, with the kit's cells and, at the top, the routed pipe merged in
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(TOP)/final.gds: BLOCK_LEFS := $(PIPE)/cce_pipe.lef
$(TOP)/final.gds: BLOCK_GDS := cce_pipe=$(PIPE)/final.gds
$(TOP)/final.gds: $(PIPE)/final.gds $(PIPE)/cce_pipe.lef
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/stream_gds.py
	$(KLAYOUT) -b -r scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd top=$* \
	  -rd lefs="$(CELL_LEFS) $(BLOCK_LEFS)" -rd gds="$(CELL_GDS)" -rd blocks="$(BLOCK_GDS)" \
	  -rd allow_empty='fakeram7_.*' -rd out=$@ 2>&1 | tee $(BUILD)/$*/gds.log

# Scan shift timing of a placed level, with the shift-mode constraints
shift-%: $(BUILD)/%/reports/shift.timing.rpt ;
$(BUILD)/%/reports/shift.timing.rpt: $(BUILD)/%/place.odb flow/stages/shift.tcl
	$(call run_openroad,$*,flow/stages/shift.tcl,shift)

# The top is placed against the placed pipe's abstract and timing view, whose ideal clock matches the
# top's own before its tree, so the top's placement can run beside the pipe's routing
PLACED_VIEWS := $(PIPE)/placed
$(TOP)/floorplan.odb: $(PLACED_VIEWS)/cce_pipe.lef $(PLACED_VIEWS)/cce_pipe_SS.lib
$(TOP)/floorplan.odb $(TOP)/power.odb $(TOP)/scan.odb $(TOP)/place.odb $(TOP)/reports/shift.timing.rpt: export PIPE_VIEWS := placed
$(PLACED_VIEWS)/cce_pipe.lef $(PLACED_VIEWS)/cce_pipe_SS.lib &: $(PIPE)/place.odb flow/stages/abstract.tcl flow/timing_model.tcl
	CORNER=SS ABSTRACT_SOURCE=place VIEW_DIR=$(PLACED_VIEWS) $(call run_openroad,cce_pipe,flow/stages/abstract.tcl,abstract_placed_SS)
# and shares its chains out by the lengths that the pipe's stitching wrote
$(TOP)/place.odb: $(PIPE)/place.odb
# From the tree on it reads the routed pipe's views, balanced against its insertion delay at each corner
$(TOP)/cts.odb: $(PIPE)/cce_pipe.lef $(PIPE)/cce_pipe_SS.lib $(PIPE)/cce_pipe_TT.lib $(PIPE)/cce_pipe_FF.lib
abstract: $(PIPE)/cce_pipe.lef $(PIPE)/cce_pipe_SS.lib $(PIPE)/cce_pipe_TT.lib $(PIPE)/cce_pipe_FF.lib
# make ci and make early stop at placement, so they write the views from the placed pipe
ABSTRACT_SOURCE ?= $(if $(filter ci early,$(MAKECMDGOALS)),place,final)
export ABSTRACT_SOURCE
$(PIPE)/cce_pipe.lef $(PIPE)/cce_pipe_SS.lib &: $(PIPE)/$(ABSTRACT_SOURCE).odb flow/stages/abstract.tcl flow/timing_model.tcl
	CORNER=SS $(call run_openroad,cce_pipe,flow/stages/abstract.tcl,abstract_SS)
$(PIPE)/cce_pipe_%.lib: $(PIPE)/$(ABSTRACT_SOURCE).odb flow/stages/abstract.tcl flow/timing_model.tcl
	CORNER=$* $(call run_openroad,cce_pipe,flow/stages/abstract.tcl,abstract_$*)

pipe: $(PIPE)/place.odb picture-pipe
top: $(TOP)/place.odb picture-top

# Layout pictures of the placed levels
picture: picture-pipe picture-top
picture-pipe: $(PIPE)/place.png
picture-top: $(TOP)/place.png
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/stages/picture.tcl scripts/layout_picture.py
	$(call run_openroad,$*,flow/stages/picture.tcl,picture)

# Supply bump sites of the top for its sign-off configuration (power.sources)
bumps: $(TOP)/bump_sources.toml
$(TOP)/bump_sources.toml: $(TOP)/power.odb scripts/bump_sources.tcl
	LEVEL=cce $(OPENROAD) -no_init -exit scripts/bump_sources.tcl 2>&1 | tee $(TOP)/bumps.log

# Pictures of the routed levels, drawn from their GDS
picture-routed: $(PIPE)/final.png $(TOP)/final.png
$(TOP)/final.png: PICTURE_SKIP := -rd skip=80/0
$(BUILD)/%/final.png: $(BUILD)/%/final.gds scripts/gds_picture.py
	$(KLAYOUT) -zz -r scripts/gds_picture.py -rd gds=$< -rd out=$@ $(PICTURE_SKIP)

check-floorplan-%: $(BUILD)/%/place.odb
	LEVEL=$* $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.log

# CI: the pipe through global placement and its shift timing, with its logs, floorplan and scan targets checked
ci-flow: $(PIPE)/place.odb $(PIPE)/reports/shift.timing.rpt
	$(PYTHON) scripts/check_logs.py $(foreach stage,$(STAGES) shift,$(PIPE)/$(stage).log)
	LEVEL=cce_pipe $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(PIPE)/check_floorplan.log

# Early sign-off of the constraints and taps: the placed pipe, and the top from its placed database
# once there is one, else from its netlist. The top's configuration reads the pipe's views either way.
TOP_EARLY = $(if $(wildcard $(TOP)/place.odb),$(TOP)/place.odb,$(TOP)/synth.v)
early: $(PIPE)/place.odb $(TOP)/synth.v abstract
	status=0; \
	$(SIGNOFF) run signoff/cce_pipe.toml --early $(PIPE)/place.odb --out $(BUILD)/signoff-early-pipe || status=1; \
	$(SIGNOFF) run signoff/cce.toml --early $(TOP_EARLY) --out $(BUILD)/signoff-early-top || status=1; \
	exit $$status

test: $(LIB)/approved_cells.txt $(PIPE)/place.odb
	bash tests/test_count_cells.sh
	bash tests/test_check_floorplan.sh
	bash tests/test_model_timing.sh
	bash tests/test_handoff_pins.sh

clean-pipe:
	rm -rf $(PIPE)
clean-top:
	rm -rf $(TOP)
include ci.mk
include handoff.mk
include checks.mk
include signoff.mk
include mutants.mk
