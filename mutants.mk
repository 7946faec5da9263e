# Checks of the pipe-level mutant survivors, outside CI: eight to ten minutes on three threads. Each
# survivor is also run in the bench, with a nearby mutant that its check must reject.

.PHONY: mutant-survivors mutant-proofs mutant-bench-checks

MUTANT_WORK := $(BUILD)/mutant_survivors

mutant-survivors:
	mkdir -p $(MUTANT_WORK)
	$(PYTHON) scripts/mutant_survivors.py --work $(MUTANT_WORK) 2>&1 | tee $(MUTANT_WORK)/all.log

# Mutants 10 and 22 proved against the original, and the two nearby mutants that the proofs must reject
mutant-proofs:
	mkdir -p $(MUTANT_WORK)
	$(PYTHON) scripts/mutant_survivors.py --work $(MUTANT_WORK) --only proofs 2>&1 | tee $(MUTANT_WORK)/proofs.log

# Every survivor and nearby mutant in the bench, the checks bound into the pipes, and the latency run of mutant 2
mutant-bench-checks:
	mkdir -p $(MUTANT_WORK)
	$(PYTHON) scripts/mutant_survivors.py --work $(MUTANT_WORK) --only bench 2>&1 | tee $(MUTANT_WORK)/bench.log
