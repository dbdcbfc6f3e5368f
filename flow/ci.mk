# Checks on every landing

CI_OUT := build/ci
CI_JOBS ?= 3

.PHONY: ci ci-models ci-fourstate ci-flat ci-level-env ci-function-ant ci-function-axc ci-flow-ant ci-early-axc

# Run the groups side by side, each with its own output folder
ci:
	$(MAKE) -j4 --no-print-directory ci-models ci-fourstate ci-flat ci-level-env ci-function-ant ci-function-axc ci-flow-ant ci-early-axc
	@echo "ci: every check passed"

ci-models:
	python3 -m pytest -q tests

ci-fourstate:
	BUILD=$(CURDIR)/$(CI_OUT)/fourstate bash tests/fourstate/run.sh

ci-flat:
	BUILD=$(CURDIR)/$(CI_OUT)/flat bash tests/flat/run.sh

# A call of the top's make from the partition's builds nothing of the
# partition again
ci-level-env:
	BUILD=$(CURDIR)/$(CI_OUT)/level_env bash tests/level_env/run.sh

ci-function-ant:
	signoff run signoff/rimu_ant.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/rimu_ant_function

ci-function-axc:
	signoff run signoff/rimu_axc.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/rimu_axc_function

# Place the partition, hold it to its floorplan, judge its constraints and
# write the views that the top's early run reads
ci-flow-ant:
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rimu_ant THREADS=4 ci-place
	signoff run signoff/rimu_ant.toml --early build/rimu_ant/4_1_global_place.odb -j 2 --out $(CI_OUT)/rimu_ant_early
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rimu_ant THREADS=4 views

# Synthesize the top and judge its constraints on the netlist
ci-early-axc: ci-flow-ant
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rimu_axc THREADS=2 synth
	signoff run signoff/rimu_axc.toml --early build/rimu_axc/1_synth.v -j 2 --out $(CI_OUT)/rimu_axc_early
