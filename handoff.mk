# Hand-off views of both levels from their final databases, in $(BUILD)/handoff/<level>/, and their checks

.PHONY: handoff handoff-cce_pipe handoff-cce check-handoff check-handoff-pins check-model-timing

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := cce_pipe cce
HANDOFF_MODES := func shift
supply_layer = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["routing"]["top_supply_layer"])' signoff/$(1).limits.toml)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .lvs.v .pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

handoff: handoff-cce_pipe handoff-cce
handoff-cce_pipe: $(call handoff_files,cce_pipe)
handoff-cce: $(call handoff_files,cce)

# Both levels: GDS and netlist as built, the layout's own views, and the SDC of each sign-off mode
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lvs.v $(HANDOFF)/$(1)/$(1).pins.csv &: $(BUILD)/$(1)/final.odb $(HANDOFF_ABSTRACT_$(1)) \
    flow/stages/handoff_layout.tcl $(wildcard pins/$(1).*.pins) signoff/$(1).limits.toml
	mkdir -p $$(@D)
	HANDOFF_DIR=$(HANDOFF)/$(1) LEF=$(HANDOFF_ABSTRACT_$(1)) SUPPLY_LAYER=$(call supply_layer,$(1)) \
	  $$(call run_openroad,$(1),flow/stages/handoff_layout.tcl,handoff_layout)
$(HANDOFF)/$(1)/$(1).%.sdc: signoff/$(1).toml constraints/$(1).sdc scripts/mode_sdc.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/mode_sdc.py signoff/$(1).toml $$* --out $$@
endef
HANDOFF_ABSTRACT_cce_pipe := $(PIPE)/cce_pipe.lef
HANDOFF_ABSTRACT_cce := $(TOP)/handoff_abstract.lef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Each level's timing model a corner and its early twin, each in a session of its own with its own
# extraction (ASAP7's rules have one corner, so the SPEFs agree), and at SS the block's abstract
HANDOFF_VIEWS_INPUTS_cce_pipe := $(PIPE)/final.odb flow/stages/handoff_views.tcl flow/timing_model.tcl \
  flow/cce_pipe/clock.tcl constraints/cce_pipe.sdc
HANDOFF_VIEWS_INPUTS_cce := $(TOP)/final.odb flow/stages/handoff_views.tcl flow/timing_model.tcl flow/cce/clock.tcl \
  constraints/cce.sdc $(PIPE)/cce_pipe.lef $(foreach corner,$(HANDOFF_CORNERS),$(PIPE)/cce_pipe_$(corner).lib)
HANDOFF_VIEWS_ABSTRACT_cce := $(TOP)/handoff_abstract.lef

define handoff_views
$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2)_min.lib $(HANDOFF)/$(1)/$(1)_$(2).spef \
    $(if $(filter SS,$(2)),$(HANDOFF_VIEWS_ABSTRACT_$(1))) &: $(HANDOFF_VIEWS_INPUTS_$(1))
	mkdir -p $(HANDOFF)/$(1)
	CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) ABSTRACT=$(if $(filter SS,$(2)),$(HANDOFF_VIEWS_ABSTRACT_$(1))) \
	  $$(call run_openroad,$(1),flow/stages/handoff_views.tcl,handoff_views_$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(level),$(corner)))))

# Checks of the hand-off: the pins of the abstract, the GDS and the pin orders agree, and each level's
# model times its ports as the flat netlists do at SS and FF. The block's rst_n is bounded without
# clock latency, which the model has folded into its arcs, so it is left out of the comparison.
MODEL_CORNERS := SS FF
MODEL_TOLERANCE ?= 10
MODEL_EXCLUDE_cce := rst_n
MODEL_FLAT_cce_pipe :=
MODEL_FLAT_cce = PIPE_NETLIST=$(HANDOFF)/cce_pipe/cce_pipe.v PIPE_SPEF=$(HANDOFF)/cce_pipe/cce_pipe_$$corner.spef
check-handoff: check-handoff-pins check-model-timing

check-handoff-pins:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(KLAYOUT) -b -r scripts/check_handoff_pins.py -rd level=$(level) -rd lef=$(HANDOFF)/$(level)/$(level).lef \
	    -rd gds=$(HANDOFF)/$(level)/$(level).gds -rd pins=$(HANDOFF)/$(level)/$(level).pins.csv -rd orders=pins \
	    -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd supply_layer=$(call supply_layer,$(level)) \
	    > $(HANDOFF)/$(level)/check_pins.log 2>&1; \
	  grep -E "^(read|FAIL|check_handoff_pins):" $(HANDOFF)/$(level)/check_pins.log; \
	  grep -q "^check_handoff_pins: PASS" $(HANDOFF)/$(level)/check_pins.log || status=1;) \
	exit $$status

check-model-timing:
	mkdir -p $(HANDOFF)/checks
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	for corner in $(MODEL_CORNERS); do \
	  name=$(HANDOFF)/checks/model_timing_$(level)_$$corner; \
	  rm -f $$name.ports; \
	  inputs="LEVEL=$(level) CORNER=$$corner MODE=func LIB_DIR=$(LIB) EXCLUDE=$(MODEL_EXCLUDE_$(level)) PORTS=$$name.ports"; \
	  env $$inputs VIEW=flat CLOCKS=propagated NETLIST=$(HANDOFF)/$(level)/$(level).v SPEF=$(HANDOFF)/$(level)/$(level)_$$corner.spef \
	    $(MODEL_FLAT_$(level)) $(STA) -no_init -no_splash -exit scripts/model_timing.tcl > $${name}_flat.log 2>&1; \
	  env $$inputs VIEW=model MODEL=$(HANDOFF)/$(level)/$(level)_$$corner.lib MIN_MODEL=$(HANDOFF)/$(level)/$(level)_$${corner}_min.lib \
	    TOLERANCE=$(MODEL_TOLERANCE) REPORT=$$name.rpt $(STA) -no_init -no_splash -exit scripts/model_timing.tcl > $$name.log 2>&1; \
	  grep -E "^(read|flat|FAIL|compared|model_timing):" $${name}_flat.log $$name.log; \
	  grep -q "^model_timing: PASS" $$name.log || status=1; \
	done;) \
	exit $$status
