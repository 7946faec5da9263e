# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each (the pipe first, since
# the top's levels check reads the pipe's report), then the own checks on their final outputs.
# It takes hours, so it runs outside CI. A failed sign-off run stops nothing, and the target fails at
# the end if anything failed. A release then runs the command with --release on each level, which
# compares its figures with the record that this run writes.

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

# The pipe is built first, with the top's synthesis beside it. The pipe's sign-off run (6 GB) then goes
# beside the top's build, and the top's run (13 GB) and the own checks come after it.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 2 $(SIGNOFF_INPUTS_cce_pipe) $(PIPE)/cce_pipe.lef $(PIPE)/cce_pipe_SS.lib \
	  $(PIPE)/cce_pipe_TT.lib $(PIPE)/cce_pipe_FF.lib $(TOP)/synth.v || exit 1; \
	$(MAKE) --no-print-directory signoff-pipe > $(BUILD)/signoff-pipe-make.log 2>&1 & pipe_run=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_INPUTS_cce) || status=1; \
	wait $$pipe_run || status=1; \
	[ $$status = 0 ] && { $(MAKE) --no-print-directory signoff-top || status=1; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
