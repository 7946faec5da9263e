# Checks of every landing: the model's tests, the tests of our own check scripts, the bench at
# both levels with coverage, mutants over the whole RTL at the top, the pipe through global placement, and
# early sign-off of both levels.

.PHONY: ci ci-model ci-bench-top ci-bench-pipe

ci: ci-model test ci-bench-top ci-bench-pipe ci-flow early

ci-model:
	$(PYTHON) -m pytest -q model

ci-bench-top:
	signoff run signoff/cce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-top

ci-bench-pipe:
	signoff run signoff/cce_pipe.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-ci-pipe
