SIMCHECK_DIR = build/simchecks
SIM_THREADS ?= 4
FINAL_NETLIST = $(BUILD)/finish/doppler.v
SIMCHECK_NETLIST = $(SIMCHECK_DIR)/doppler.v
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS = $(SIMCHECK_DIR)/cells/asap7_cells.v
SIMCHECK_ENV = SIM_RTL_RUN="$(SIM_RTL_RUN)" SIM_NETLIST_RUN="$(SIM_NETLIST_RUN)" CELL_MODELS=$(CELL_MODELS)
SCAN_CASES = $(wildcard tests/cases/scan_shift/*.damage)
RESET_CASES = $(wildcard tests/cases/reset_xcheck/*.sed)

.PHONY: scan-shift scan-shift-cases reset-xcheck reset-xcheck-cases

# INPUTS
# The kit models its cells at the regular threshold only. The netlist uses the L and SL
# twins, which behave the same, so both get a renamed copy. The second copy leaves out the
# primitives that the first already defines.
$(CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	@mkdir -p $(@D)
	{ sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELL_MODELS); \
	  sed '/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_CELL_MODELS); } > $@

# The routed netlist may be rebuilt at any time, so every run takes a fresh copy.
$(SIMCHECK_NETLIST): FORCE
	@test -f $(FINAL_NETLIST) || { echo "FAIL no routed netlist $(FINAL_NETLIST), run make finish"; exit 1; }
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

# SCAN SHIFT
scan-shift: $(SIMCHECK_NETLIST) $(CELL_MODELS)
	$(SIMCHECK_ENV) sh scripts/scan_shift.sh $(SIMCHECK_NETLIST) $(SIMCHECK_DIR)/scan

# Each case damages one scan connection of the netlist; it passes here only if the check
# fails there with every line that the case expects.
scan-shift-cases: $(SIMCHECK_NETLIST) $(CELL_MODELS)
	@test -n "$(SCAN_CASES)" || { echo "FAIL no cases in tests/cases/scan_shift"; exit 1; }
	@for case in $(SCAN_CASES); do \
		out=$(SIMCHECK_DIR)/scan_$$(basename $$case .damage); \
		mkdir -p $$out; \
		python3 scripts/scan_shift.py damage $(SIMCHECK_NETLIST) $$out/doppler.v $$(cat $$case) || exit 1; \
		if $(SIMCHECK_ENV) sh scripts/scan_shift.sh $$out/doppler.v $$out > $$out/run.log 2>&1; then \
			echo "FAIL $$case: the check passed"; exit 1; fi; \
		while read -r line; do \
			grep -qF -- "$$line" $$out/run.log || { echo "FAIL $$case: no line '$$line' in $$out/run.log"; exit 1; }; \
		done < $${case%.damage}.expected; \
		echo "PASS $$case: caught"; \
	done

# RESET X CHECK
# Both runs go ahead even when the first fails.
reset-xcheck: $(SIMCHECK_NETLIST) $(CELL_MODELS)
	@status=0; \
	$(SIMCHECK_ENV) sh scripts/reset_xcheck.sh rtl $(SIMCHECK_DIR)/reset_rtl $(RTL_FILES) || status=1; \
	$(SIMCHECK_ENV) sh scripts/reset_xcheck.sh netlist $(SIMCHECK_DIR)/reset_netlist $(SIMCHECK_NETLIST) || status=1; \
	exit $$status

# Each case is a sed script whose first line names the RTL file that it edits. The edited
# copy stays in the build folder.
reset-xcheck-cases:
	@test -n "$(RESET_CASES)" || { echo "FAIL no cases in tests/cases/reset_xcheck"; exit 1; }
	@for case in $(RESET_CASES); do \
		out=$(SIMCHECK_DIR)/reset_$$(basename $$case .sed); \
		mkdir -p $$out; \
		source=$$(sed -n '1s/^# *//p' $$case); \
		copy=$$out/$$(basename $$source); \
		files=" $(RTL_FILES) "; \
		case "$$files" in *" $$source "*) ;; *) echo "FAIL $$case: $$source is not an RTL file"; exit 1;; esac; \
		sed -f $$case $$source > $$copy || exit 1; \
		if cmp -s $$source $$copy; then echo "FAIL $$case: it leaves $$source as it is"; exit 1; fi; \
		if $(SIMCHECK_ENV) sh scripts/reset_xcheck.sh rtl $$out $${files/ $$source / $$copy } > $$out/run.log 2>&1; then \
			echo "FAIL $$case: the check passed"; exit 1; fi; \
		while read -r line; do \
			grep -qF -- "$$line" $$out/run.log || { echo "FAIL $$case: no line '$$line' in $$out/run.log"; exit 1; }; \
		done < $${case%.sed}.expected; \
		echo "PASS $$case: caught"; \
	done
