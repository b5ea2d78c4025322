# RELEASE 2.1: USED SPARE FLOPS
# The fix stitches the spare flops named in USED_SPARES into a scan chain and the clk tree.
# The floorplan, clock-tree and scan checks take them as scan flops and expect every other
# spare flop still tied.
FIX_BUILD ?= build/doppler-eco/write_refused_flag
USED_SPARES ?= spare_reg_file_3_sdfh
SPARE_FLOPS ?= $(SPARE_GROUPS)
FIX_CHECKS = $(FIX_BUILD)/spare_checks
FIX_CASES = tests/cases/write_refused
FIX_SDC_PREFIX = constraints/doppler_

# Release 2.0's chain lengths and its clk and pclk pins. Each used spare adds one flop to
# chain 2, which holds the register file's status flops, and one clk pin.
SPARES_SCAN_LENGTHS = 1073 1074 1074 1073 1074 1074 1074 82
SPARES_CLOCK_PINS = 7525 84
FIX_CHAIN = 2
FIX_SCAN_LENGTHS = $(shell echo $(SPARES_SCAN_LENGTHS) | awk -v chain=$(FIX_CHAIN) -v used=$(words $(USED_SPARES)) '{ $$(chain + 1) += used; print }')
FIX_CLOCK_PINS = clk=$(shell expr $(word 1,$(SPARES_CLOCK_PINS)) + $(words $(USED_SPARES))) pclk=$(word 2,$(SPARES_CLOCK_PINS))
FIX_ENV = SPARE_FLOPS=$(SPARE_FLOPS) USED_SPARES="$(USED_SPARES)" SCAN_LENGTHS="$(FIX_SCAN_LENGTHS)" CLOCK_PINS="$(FIX_CLOCK_PINS)"

fix_needs = test -n "$(SPARE_FLOPS)" || { echo "FAIL no spare group count in $(SPARES_BUILD)/eco/summary.rpt"; exit 1; }; \
	for file in $(1); do test -s $$file || { echo "FAIL no $$file"; exit 1; }; done

# MODE, CORNER and the folder of the netlist and SPEF
fix_clock = MODE=$(1) CORNER=$(2) SDC=$(FIX_SDC_PREFIX)$(1).sdc GATE_ENABLES=scan_en $(FIX_ENV) \
	NETLIST=$(3)/doppler.v SPEF=$(3)/doppler.spef sta -no_splash -exit scripts/check_clock_tree.tcl

# A bad input passes only when its run failed and the log holds every line of $expected. The
# first of them is shown.
FIX_CAUGHT = while read -r line; do \
		grep -qF -- "$$line" $$log || { echo "FAIL $$expected: no line '$$line' in $$log"; exit 1; }; \
	done < $$expected; \
	echo "PASS $$(basename $$expected .expected) caught: $$(grep -m1 -F -- "$$(head -1 $$expected)" $$log)"

.PHONY: fix-floorplan-check fix-floorplan-check-fails fix-clock-check fix-clock-check-fails fix-scan fix-scan-fails

# FLOORPLAN AND SCAN
fix-floorplan-check:
	@$(call fix_needs,$(FIX_BUILD)/eco/doppler.def)
	@mkdir -p $(FIX_CHECKS)
	@log=$(FIX_CHECKS)/check_floorplan.log; \
	$(FIX_ENV) DEF=$(FIX_BUILD)/eco/doppler.def $(FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $$log || echo "FAIL no result in $$log"; \
	grep -qx 'PASS check_floorplan' $$log && exit $$status; exit 1

# Release 2.0 with the spare named fails on its tied clock pin, and the fix fails with the
# spare taken off its chain.
fix-floorplan-check-fails:
	@$(call fix_needs,$(SPARES_BUILD)/eco/doppler.def)
	@mkdir -p $(SPARES_BUILD)/checks
	@log=$(SPARES_BUILD)/checks/used_spare_floorplan.log; expected=$(FIX_CASES)/release_floorplan.expected; \
	if $(FIX_ENV) DEF=$(SPARES_BUILD)/eco/doppler.def $(FLOORPLAN_CHECK) > $$log 2>&1; then \
		echo "FAIL the check passed on release 2.0 with $(USED_SPARES) in use"; exit 1; fi; \
	$(FIX_CAUGHT)
	@$(call fix_needs,$(FIX_BUILD)/eco/doppler.def)
	@mkdir -p $(FIX_CHECKS)
	@log=$(FIX_CHECKS)/check_floorplan_off_chain.log; expected=$(FIX_CASES)/off_chain.expected; \
	if CASE=$(FIX_CASES)/off_chain.tcl $(FIX_ENV) DEF=$(FIX_BUILD)/eco/doppler.def $(FLOORPLAN_CHECK) > $$log 2>&1; then \
		echo "FAIL the check passed with the used spare off its chain"; exit 1; fi; \
	$(FIX_CAUGHT)

# CLOCK TREE
# One session for each mode and corner, so that make -j can run them side by side
FIX_CLOCK_LOGS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FIX_CHECKS)/clock_tree_$(mode)_$(corner).log))

$(FIX_CHECKS)/clock_tree_%.log: FORCE
	@$(call fix_needs,$(FIX_BUILD)/finish/doppler.v $(FIX_BUILD)/finish/doppler.spef)
	@mkdir -p $(@D)
	@$(call fix_clock,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FIX_BUILD)/finish) > $@ 2>&1 || true

fix-clock-check: $(FIX_CLOCK_LOGS)
	@status=0; \
	for log in $^; do \
		grep -E '^(PASS|FAIL)' $$log || echo "FAIL no result in $$log"; \
		grep -qE '^PASS [a-z]+ [a-z]+ clock tree: 0 faults$$' $$log || status=1; \
	done; \
	exit $$status

# Release 2.0 with the spare named, and the fix with the spare's clock pin tied again
fix-clock-check-fails:
	@$(call fix_needs,$(SPARES_BUILD)/finish/doppler.v $(SPARES_BUILD)/finish/doppler.spef)
	@mkdir -p $(SPARES_BUILD)/checks
	@log=$(SPARES_BUILD)/checks/used_spare_clock_tree.log; expected=$(FIX_CASES)/release_clock.expected; \
	if $(call fix_clock,func,TT,$(SPARES_BUILD)/finish) > $$log 2>&1; then \
		echo "FAIL the clock-tree check passed on release 2.0 with $(USED_SPARES) in use"; exit 1; fi; \
	$(FIX_CAUGHT)
	@$(call fix_needs,$(FIX_BUILD)/finish/doppler.v $(FIX_BUILD)/finish/doppler.spef)
	@mkdir -p $(FIX_CHECKS)
	@log=$(FIX_CHECKS)/tied_clock.log; expected=$(FIX_CASES)/tied_clock.expected; \
	if CASE=$(FIX_CASES)/tied_clock.tcl $(call fix_clock,func,TT,$(FIX_BUILD)/finish) > $$log 2>&1; then \
		echo "FAIL the clock-tree check passed with the used spare's clock pin tied"; exit 1; fi; \
	$(FIX_CAUGHT)

# SCAN SHIFT
FIX_SIM_MAKE = $(FIX_ENV) $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) SIMCHECK_DIR=$(FIX_BUILD)/simchecks

fix-scan:
	@$(call fix_needs,$(FIX_BUILD)/finish/doppler.v)
	@$(FIX_SIM_MAKE) scan-shift

# The trace of release 2.0 with the spare named, and the shift of the fix with the spare
# taken off its chain
fix-scan-fails:
	@$(call fix_needs,$(SPARES_BUILD)/finish/doppler.v)
	@mkdir -p $(SPARES_BUILD)/checks
	@log=$(SPARES_BUILD)/checks/used_spare_trace.log; expected=$(FIX_CASES)/release_trace.expected; \
	if $(FIX_ENV) python3 scripts/scan_shift.py trace $(SPARES_BUILD)/finish/doppler.v \
		$(SPARES_BUILD)/checks/used_spare_trace.txt > $$log 2>&1; then \
		echo "FAIL the scan trace passed on release 2.0 with $(USED_SPARES) in use"; exit 1; fi; \
	$(FIX_CAUGHT)
	@$(call fix_needs,$(FIX_BUILD)/finish/doppler.v)
	@$(FIX_SIM_MAKE) SCAN_CASES=$(FIX_CASES)/off_chain_shift.damage scan-shift-cases
