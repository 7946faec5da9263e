# Checks of every landing: model, own script tests, bench and mutants at both levels, the pipe
# through global placement, early sign-off of both levels.

.PHONY: ci ci-model ci-tests ci-bench-top ci-bench-pipe

ci: ci-model ci-tests ci-bench-top ci-bench-pipe ci-flow early

ci-model:
	$(PYTHON) -m pytest -q model

ci-tests:
	bash tests/test_count_cells.sh
	bash tests/test_check_floorplan.sh

ci-bench-top:
	signoff run signoff/cce.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-ci-top

ci-bench-pipe:
	signoff run signoff/cce_pipe.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-ci-pipe
