# Own checks, of what the sign-off command does not measure

.PHONY: cell-models scan-shift-% reset-x-% reset-x-gates-% estimated-spef-% flat-timing clock-slew-% \
        targets-% own-checks test-own test-channels

STA ?= sta
CELL_MODELS := $(LIB)/cell_models.v
ARRAY_MODELS := rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram7_64x28.sv
FLAT_CORNERS := SS FF
SLEW_CORNERS := SS TT FF
MODES := func shift

# Inputs of each level. By default the placed netlists, their estimated parasitics and ideal clocks;
# own-checks gives the sign-off command's final netlists and parasitics instead. {corner} stands for
# SS, TT or FF.
NETLIST_cce_pipe ?= $(PIPE)/place.v
NETLIST_cce ?= $(TOP)/place.v
SPEF_cce_pipe ?= $(PIPE)/estimated.spef
SPEF_cce ?= $(TOP)/estimated.spef
LAYOUT_cce_pipe ?= $(PIPE)/place.odb
LAYOUT_cce ?= $(TOP)/place.odb
CLOCKS ?= ideal
level_inputs = LEVEL=$(1) NETLIST=$(NETLIST_$(1)) SPEF=$(subst {corner},$(2),$(SPEF_$(1))) \
  PIPE_NETLIST=$(NETLIST_cce_pipe) PIPE_SPEF=$(subst {corner},$(2),$(SPEF_cce_pipe)) CORNER=$(2) MODE=$(3) \
  CLOCKS=$(CLOCKS) LIB_DIR=$(LIB)

# Zero-delay cell models for Icarus, from the typical Liberty
cell-models: $(CELL_MODELS)
$(CELL_MODELS): scripts/cell_models.py $(LIB)/approved_cells.txt
	$(PYTHON) scripts/cell_models.py --liberty $(wildcard $(LIB)/liberty/asap7sc7p5t_*_TT_*.lib) \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) --out $@

# Scan shift through every chain, the top with the pipe's netlist linked in
scan-shift-%: $(CELL_MODELS)
	mkdir -p $(BUILD)/$*/checks
	$(PYTHON) scripts/scan_shift.py $(NETLIST_$*) --chains $(BUILD)/$*/scan_chains.rpt \
	  $(if $(filter cce,$*),--block $(NETLIST_cce_pipe)) --models $(CELL_MODELS) $(foreach model,$(ARRAY_MODELS),--models $(model)) \
	  --work $(BUILD)/$*/checks/scan_shift 2>&1 | tee $(BUILD)/$*/checks/scan_shift.log

# No unknown control output after reset, on the RTL and on the netlists
reset-x-%:
	mkdir -p $(BUILD)/$*/checks
	$(PYTHON) scripts/reset_x.py $* --work $(BUILD)/$*/checks/reset_x 2>&1 | tee $(BUILD)/$*/checks/reset_x.log
reset-x-gates-%: $(CELL_MODELS)
	mkdir -p $(BUILD)/$*/checks
	$(PYTHON) scripts/reset_x.py $* --work $(BUILD)/$*/checks/reset_x_gates \
	  $(NETLIST_$*) $(if $(filter cce,$*),$(NETLIST_cce_pipe)) $(CELL_MODELS) $(ARRAY_MODELS) 2>&1 | tee $(BUILD)/$*/checks/reset_x_gates.log

# Placement parasitics of a level, for trying the timing checks before routing
estimated-spef-%: $(BUILD)/%/estimated.spef ;
$(BUILD)/%/estimated.spef: $(BUILD)/%/place.odb scripts/estimated_spef.tcl
	$(call run_openroad,$*,scripts/estimated_spef.tcl,estimated_spef)

# Flat setup and hold of the top, one corner and mode a session
flat-timing:
	mkdir -p $(TOP)/checks
	status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(MODES); do \
	  $(call level_inputs,cce,$$corner,$$mode) REPORT=$(TOP)/checks/flat_timing_$${corner}_$$mode.rpt \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(TOP)/checks/flat_timing_$${corner}_$$mode.log 2>&1; \
	  grep -E "^(read|pass|FAIL|flat_timing):" $(TOP)/checks/flat_timing_$${corner}_$$mode.log; \
	  grep -q "^flat_timing: PASS" $(TOP)/checks/flat_timing_$${corner}_$$mode.log || status=1; \
	done; done; \
	exit $$status

# Clock-path slew of a level at every corner and mode, the top read flat
clock-slew-%:
	mkdir -p $(BUILD)/$*/checks
	status=0; \
	for corner in $(SLEW_CORNERS); do for mode in $(MODES); do \
	  $(call level_inputs,$*,$$corner,$$mode) REPORT=$(BUILD)/$*/checks/clock_slew_$${corner}_$$mode.rpt \
	    $(STA) -no_init -no_splash -exit scripts/clock_slew.tcl > $(BUILD)/$*/checks/clock_slew_$${corner}_$$mode.log 2>&1; \
	  grep -E "^(read|no limit|[0-9]+ pin|FAIL|clock_slew):" $(BUILD)/$*/checks/clock_slew_$${corner}_$$mode.log; \
	  grep -q "^clock_slew: PASS" $(BUILD)/$*/checks/clock_slew_$${corner}_$$mode.log || status=1; \
	done; done; \
	exit $$status

# Utilization, channels, SLVT share and the approved cells, on the layout and the netlist
targets-%: $(LIB)/approved_cells.txt
	mkdir -p $(BUILD)/$*/checks
	status=0; \
	LEVEL=$* CHECK_DB=$(LAYOUT_$*) UTILIZATION_AT=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$*/checks/check_floorplan.log 2>&1; \
	grep -E "^FAIL|utilization|channel" $(BUILD)/$*/checks/check_floorplan.log; \
	grep -q "^check_floorplan: PASS" $(BUILD)/$*/checks/check_floorplan.log || status=1; \
	$(PYTHON) scripts/count_cells.py $(NETLIST_$*) $(if $(filter cce,$*),$(NETLIST_cce_pipe)) --approved $(LIB)/approved_cells.txt \
	  --macro fakeram7_64x256 --macro fakeram7_64x28 > $(BUILD)/$*/checks/count_cells.rpt || status=1; \
	grep -E "^(cells|slvt_share|FAIL|count_cells)" $(BUILD)/$*/checks/count_cells.rpt; \
	exit $$status

# Every own check on the sign-off command's final netlists and parasitics, and the layouts that its
# configurations name. Each check runs even when an earlier one fails.
SIGNOFF_OUT ?= $(BUILD)/signoff
signoff_layout = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["odb"])' signoff/$(1).toml)
FINAL_INPUTS = NETLIST_cce_pipe=$(SIGNOFF_OUT)/cce_pipe/layout/final.v NETLIST_cce=$(SIGNOFF_OUT)/cce/layout/final.v \
  SPEF_cce_pipe=$(SIGNOFF_OUT)/cce_pipe/parasitics/{corner}.spef SPEF_cce=$(SIGNOFF_OUT)/cce/parasitics/{corner}.spef \
  LAYOUT_cce_pipe=$(call signoff_layout,cce_pipe) LAYOUT_cce=$(call signoff_layout,cce) CLOCKS=propagated
# The top's netlist is left out of the reset check: its four-state run is pessimistic (signoff/pending).
OWN_CHECKS := scan-shift-cce_pipe scan-shift-cce reset-x-cce_pipe reset-x-cce reset-x-gates-cce_pipe \
  flat-timing clock-slew-cce_pipe clock-slew-cce targets-cce_pipe targets-cce
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_INPUTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Tests of the own checks, each seen to fail on a bad input. The channel test needs the placed top.
test: test-own
test-own: $(CELL_MODELS)
	bash tests/test_scan_shift.sh
	bash tests/test_reset_x.sh
	bash tests/test_flat_timing.sh
	bash tests/test_clock_slew.sh
test-channels: $(TOP)/place.odb
	bash tests/test_channels.sh
