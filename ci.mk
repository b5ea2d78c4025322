# CONTINUOUS INTEGRATION
CI_OUT = build/ci

.PHONY: ci check-tools signoff-function unit-tests lanes-test model-check

ci:
	bash scripts/ci.sh

check-tools:
	sh $(TOOL_CHECK)

# Bench, mutants and coverage on the RTL, judged by the sign-off command
signoff-function:
	signoff run signoff/doppler.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/signoff-function

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8

unit-tests:
	SIM="$(SIM)" sh tests/unit/run.sh
	SIM="$(SIM)" sh tests/unit/bad_inputs.sh

lanes-test:
	sh tests/lanes/run.sh $(CI_OUT)/lanes

model-check:
	python3 -m model.selftest
	python3 model/make_cases.py --check
