# CONTINUOUS INTEGRATION
CI_OUT = build/ci

.PHONY: ci check-tools signoff-function patch-bench patch-bench-fails patch-column-bench-fails fix-bench fix-bench-fails \
	fix-column-bench-fails release3-bench release3-bench-fails release3-lanes unit-tests lanes-test model-check

ci:
	bash scripts/ci.sh

check-tools:
	sh $(TOOL_CHECK)

# Bench, mutants and coverage on the RTL, judged by the sign-off command
signoff-function:
	signoff run signoff/doppler.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/signoff-function

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8

# The bench of the release's patch on its patched copy, and its new tests on the released RTL
patch-bench:
	$(MAKE) --no-print-directory eco-bench PATCH=$(RELEASE_PATCH)

patch-bench-fails:
	$(MAKE) --no-print-directory eco-bench-fails PATCH=$(RELEASE_PATCH)

patch-column-bench-fails:
	$(MAKE) --no-print-directory eco-column-bench-fails PATCH=$(RELEASE_PATCH)

# The same for the flag of release 2.1, whose new tests must fail on release 2.0's function
fix-bench:
	$(MAKE) --no-print-directory eco-bench PATCH=$(FIX_PATCH)

fix-bench-fails:
	$(MAKE) --no-print-directory eco-bench-fails PATCH=$(FIX_PATCH)

fix-column-bench-fails:
	$(MAKE) --no-print-directory eco-column-bench-fails PATCH=$(FIX_PATCH)

# Release 3.0's bench, its new tests on release 2.1's function, and those tests at LANES = 3
release3-bench:
	$(MAKE) --no-print-directory eco-bench PATCH=$(RELEASE3_PATCH)

release3-bench-fails:
	$(MAKE) --no-print-directory eco-bench-fails PATCH=$(RELEASE3_PATCH)

release3-lanes:
	$(MAKE) --no-print-directory eco-bench-lanes PATCH=$(RELEASE3_PATCH)

unit-tests:
	SIM="$(SIM)" sh tests/unit/run.sh
	SIM="$(SIM)" sh tests/unit/bad_inputs.sh

lanes-test:
	sh tests/lanes/run.sh $(CI_OUT)/lanes

model-check:
	python3 -m model.selftest
	python3 model/make_cases.py --check
