# RELEASE 2.0: SPARE CELLS
# Release 1.1's routed database from before fill, downsized in place and given spare groups
# by flow/spares.tcl as the build's ECO stage; finish, GDS and views are the partition's rules.
SPARES_BUILD ?= build/doppler-spares
SPARES_FROM ?= build/doppler-eco/$(RELEASE_PATCH)
SPARES_RTL = $(addprefix $(SPARES_FROM)/source/,$(RTL_FILES))
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) RTL_FILES="$(SPARES_RTL)" \
	SIMCHECK_DIR=$(SPARES_BUILD)/simchecks

ifeq ($(abspath $(BUILD)),$(abspath $(SPARES_BUILD)))
ECO_SCRIPT = flow/spares.tcl
ECO_EXTRA = scripts/spare_sites.py
ECO_HOOK = spares
ECO_FROM = $(BUILD)/released/doppler.odb
ECO_FROM_STAMP = $(BUILD)/released/inputs.sha256
# The own checks' clock-tree check takes the spare flops out by name and count.
export SPARE_FLOPS = $(SPARE_GROUPS)

$(BUILD)/released/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SPARES_FROM)/eco/doppler.odb $(SPARES_FROM)/eco/doppler.def

$(BUILD)/released/doppler.odb: $(BUILD)/released/inputs.sha256
	cp $(SPARES_FROM)/eco/doppler.def $(@D)/doppler.def
	cp $(SPARES_FROM)/eco/doppler.odb $@
endif

.PHONY: spares spares-leakage spares-equivalence spares-liberty spares-liberty-fails spares-checks spares-floorplan-check spares-floorplan-check-fails spares-clock-check-fails \
	spare-report spare-report-fails spares-picture

# LAYOUT
spares:
	$(MAKE) --no-print-directory PATCH=$(RELEASE_PATCH) eco-patch
	$(SPARES_MAKE) finish gds views

# The routed netlist, spares included, against release 1.1's RTL
spares-equivalence: $(SPARES_BUILD)/finish/doppler.odb
	THREADS=$(THREADS) $(EQUIV_RUN) $(SPARES_BUILD)/equivalence-routed $(SPARES_BUILD)/finish/doppler.v \
		$(SPARES_FROM)/synth/stages $(SPARES_RTL) > $(SPARES_BUILD)/equivalence-routed.log 2>&1 \
		|| { tail -20 $(SPARES_BUILD)/equivalence-routed.log; exit 1; }
	@tail -1 $(SPARES_BUILD)/equivalence-routed.log

# FLOORPLAN AND SCAN
# The check runs on the stage's DEF, before fill, with the spare flops out of the full-scan
# rule by name and count. Its bad input takes one functional flop off its chain as well.
SPARE_GROUPS = $(shell awk '$$1 == "spares:" && $$3 == "groups" {print $$2}' $(SPARES_BUILD)/eco/summary.rpt 2>/dev/null)
SPARES_FLOORPLAN_CHECK = SPARE_FLOPS=$(SPARE_GROUPS) DEF=$(SPARES_BUILD)/eco/doppler.def $(FLOORPLAN_CHECK)

spares-floorplan-check: $(SPARES_BUILD)/eco/doppler.odb
	@test -n "$(SPARE_GROUPS)" || { echo "FAIL no spare group count in $(SPARES_BUILD)/eco/summary.rpt"; exit 1; }
	@$(SPARES_FLOORPLAN_CHECK) > $(SPARES_BUILD)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)' $(SPARES_BUILD)/check_floorplan.log; exit $$status

spares-floorplan-check-fails: $(SPARES_BUILD)/eco/doppler.odb
	@log=$(SPARES_BUILD)/check_floorplan_unchained.log; \
	if CASE=tests/cases/spares/unchained_flop.tcl $(SPARES_FLOORPLAN_CHECK) > $$log 2>&1; then \
		echo "FAIL the check passed with a functional flop off its chain"; exit 1; fi; \
	grep -qE '^FAIL scan_chains: .* [1-9][0-9]* scan flops in no chain' $$log \
		|| { echo "FAIL no line 'FAIL scan_chains: ... scan flops in no chain' in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 '^FAIL scan_chains' $$log)"

# The clock-tree check and the scan trace with one spare flop fewer expected must fail on the
# count.
spares-clock-check-fails: $(SPARES_BUILD)/finish/doppler.odb
	@log=$(SPARES_BUILD)/checks/clock_tree_spare_count.log; mkdir -p $(SPARES_BUILD)/checks; \
	expected=$$(( $(SPARE_GROUPS) - 1 )); \
	if MODE=func CORNER=TT SDC=constraints/doppler_func.sdc GATE_ENABLES=scan_en SPARE_FLOPS=$$expected \
		NETLIST=$(SPARES_BUILD)/finish/doppler.v SPEF=$(SPARES_BUILD)/finish/doppler.spef \
		sta -no_splash -exit scripts/check_clock_tree.tcl > $$log 2>&1; then \
		echo "FAIL the clock-tree check passed with $$expected spare flops expected"; exit 1; fi; \
	grep -q "^FAIL func tt $(SPARE_GROUPS) spare flops with their clock pins tied, $$expected expected" $$log \
		|| { echo "FAIL no line on the spare flop count in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 'spare flops with their clock pins tied' $$log)"
	@log=$(SPARES_BUILD)/checks/scan_trace_spare_count.log; expected=$$(( $(SPARE_GROUPS) - 1 )); \
	if SPARE_FLOPS=$$expected python3 scripts/scan_shift.py trace $(SPARES_BUILD)/simchecks/doppler.v \
		$(SPARES_BUILD)/checks/scan_trace_spare_count.txt > $$log 2>&1; then \
		echo "FAIL the scan trace passed with $$expected spare flops expected"; exit 1; fi; \
	grep -q "^FAIL $(SPARE_GROUPS) spare flops, $$expected expected" $$log \
		|| { echo "FAIL no line on the spare flop count in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 'spare flops,' $$log)"

# SPARE REPORT
SPARE_REPORT = python3 scripts/spare_report.py
SPARE_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef

spare-report: $(SPARES_BUILD)/finish/doppler.odb
	$(SPARE_REPORT) $(SPARES_BUILD)/finish/doppler.def $(SPARES_BUILD)/spares.rpt $(SPARE_LEFS)

# The report on the layout with every group of the APB bridge but its first left out must fail.
spare-report-fails: $(SPARES_BUILD)/finish/doppler.odb
	@python3 scripts/spare_report.py --drop 'spare_apb_bridge_[1-9]*' $(SPARES_BUILD)/finish/doppler.def \
		$(SPARES_BUILD)/spares_dropped.rpt $(SPARE_LEFS) > $(SPARES_BUILD)/spares_dropped.log 2>&1 \
		&& { echo "FAIL the spare report passed with one group in apb_bridge"; exit 1; }; \
	grep -q '^FAIL groups: apb_bridge has 1' $(SPARES_BUILD)/spares_dropped.log \
		|| { echo "FAIL no line 'FAIL groups: apb_bridge has 1' in $(SPARES_BUILD)/spares_dropped.log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 '^FAIL groups: apb_bridge' $(SPARES_BUILD)/spares_dropped.log)"

# LIBERTY
# The block's arcs at SS, TT and FF against release 1.1's, within 10 ps. Its bad input is
# release 1.1's SS view with one delay table of m_axis_tvalid raised by 11 ps.
SPARES_LIBERTY = $(foreach corner,ss tt ff,$(SPARES_FROM)/views/doppler_$(corner).lib $(SPARES_BUILD)/views/doppler_$(corner).lib)

spares-liberty: $(SPARES_BUILD)/views/doppler_ss.lib
	python3 scripts/compare_liberty.py $(SPARES_LIBERTY) | tee $(SPARES_BUILD)/liberty.rpt; exit $${PIPESTATUS[0]}

spares-liberty-fails: $(SPARES_BUILD)/views/doppler_ss.lib
	@python3 tests/cases/spares/shift_arc.py $(SPARES_FROM)/views/doppler_ss.lib $(SPARES_BUILD)/liberty_shifted.lib \
		m_axis_tvalid 11 > /dev/null
	@log=$(SPARES_BUILD)/liberty_shifted.log; \
	if python3 scripts/compare_liberty.py $(SPARES_FROM)/views/doppler_ss.lib $(SPARES_BUILD)/liberty_shifted.lib > $$log 2>&1; then \
		echo "FAIL the comparison passed with an arc 11 ps off"; exit 1; fi; \
	grep -q '^FAIL arc m_axis_tvalid/.* differs by 11.00 ps' $$log \
		|| { echo "FAIL no line 'FAIL arc m_axis_tvalid/... differs by 11.00 ps' in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 '^FAIL arc' $$log)"

# LEAKAGE
# Release 2.0's leakage at TT against release 1.1's, split into the SRAMs, the downsized cells,
# the spares and the other cells, from the two sign-off runs' power tables (run both first).
spares-leakage:
	python3 scripts/leakage_split.py $(SIGNOFF_OUT)/doppler-eco/power/instances.tsv \
		$(SIGNOFF_OUT)/doppler_spares/power/instances.tsv

# OWN CHECKS
spares-checks:
	$(SPARES_MAKE) own-checks scan-shift reset-xcheck
	$(MAKE) --no-print-directory spares-floorplan-check spares-floorplan-check-fails spares-clock-check-fails \
		spare-report spare-report-fails

# Picture of the block with the spare groups in red
spares-picture: $(SPARES_BUILD)/finish/doppler.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/grade_picture.py -rd gds=$(SPARES_BUILD)/finish/doppler.gds \
		-rd design=$(SPARES_BUILD)/finish/doppler.def -rd added="spare_*" \
		-rd lefs="$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef" -rd out=$(SPARES_BUILD)/spares.png
