# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each (the pipe first, since
# the top's levels check reads the pipe's report), then the own checks on their final outputs.
# It takes hours, so it runs outside CI. Both sign-off runs go ahead even if one fails, and the
# target fails at the end if anything failed.

.PHONY: signoff signoff-pipe signoff-top

# Each whole run writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

SIGNOFF_INPUTS_cce_pipe := $(PIPE)/final.odb $(PIPE)/final.gds
SIGNOFF_INPUTS_cce := $(TOP)/final.odb $(TOP)/final.gds $(PIPE)/cce_pipe.lef $(PIPE)/cce_pipe_SS.lib \
  $(PIPE)/cce_pipe_TT.lib $(PIPE)/cce_pipe_FF.lib

signoff-pipe: $(SIGNOFF_INPUTS_cce_pipe)
	$(TIME) -a -o $(BUILD)/stage_resources.log -f "cce_pipe signoff: %e s, peak %M KB" $(SIGNOFF) run signoff/cce_pipe.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cce_pipe 2>&1 | tee $(BUILD)/signoff-cce_pipe.log

signoff-top: $(SIGNOFF_INPUTS_cce)
	$(TIME) -a -o $(BUILD)/stage_resources.log -f "cce signoff: %e s, peak %M KB" $(SIGNOFF) run signoff/cce.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cce 2>&1 | tee $(BUILD)/signoff-cce.log

signoff: $(SIGNOFF_INPUTS_cce_pipe) $(SIGNOFF_INPUTS_cce)
	status=0; \
	$(MAKE) --no-print-directory signoff-pipe || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
