include tools/column.mk

# A grade of the column sets these on the command line ("flow/column_1200.mk"). Each mode's
# constraints are STEM_func.sdc and STEM_shift.sdc, for the column and for the partition.
COLUMN_BUILD ?= build/doppler_column
COLUMN_SDC_STEM ?= constraints/doppler_column
PARTITION_SDC_STEM ?= constraints/doppler
COLUMN_CONFIG ?= signoff/doppler_column.toml
COLUMN_DESIGN ?= $(RELEASE_COLUMN_DESIGN)
COLUMN_SDC = $(COLUMN_SDC_STEM)_func.sdc
COLUMN_PLATFORM = $(FLOW_HOME)/platforms/asap7
COLUMN_KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
COLUMN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COLUMN_DESIGN)"))["files"]))')
COLUMN_COMMON = flow/settings.tcl flow/column/setup.tcl
COLUMN_CORES ?= 7-14
COLUMN_PINNED = taskset -c $(COLUMN_CORES)
COLUMN_ENV = BUILD_DIR=$(abspath $(COLUMN_BUILD)) PARTITION_DIR=$(abspath $(PARTITION_BUILD)) THREADS=$(THREADS) \
	COLUMN_SDC=$(abspath $(COLUMN_SDC))
COLUMN_RUN = $(COLUMN_PINNED) $(PNR_RUN)

# The column's design description is that of the release's patched copy: it names the
# patched partition RTL and the patched column bench ("eco/patch.mk"), which make writes here
# and never commits.
RELEASE_COLUMN_DESIGN = build/doppler-eco/$(RELEASE_PATCH)/source/designs/doppler_column.json

$(RELEASE_COLUMN_DESIGN): FORCE
	@$(MAKE) --no-print-directory eco-source PATCH=$(RELEASE_PATCH)

# The column places the partition of PARTITION_BUILD, which is the release's patch build.
# Its views, GDS and parasitics are read here and never made: they enter the content stamps,
# not the prerequisites, so that no rule of the partition runs from here. Its timing view,
# where it exists, stands for the instances in synthesis.
PARTITION_VIEWS = $(PARTITION_BUILD)/views
PARTITION_LIB = $(wildcard $(PARTITION_VIEWS)/doppler_ss.lib)
PARTITION_GDS = $(PARTITION_BUILD)/finish/doppler.gds
PARTITION_FINAL = $(PARTITION_BUILD)/finish/doppler.v $(PARTITION_BUILD)/finish/doppler.spef

# The column's constraints read the partition's mean clock arrival at each corner.
COLUMN_CONSTRAINTS = $(COLUMN_SDC) $(COLUMN_SDC_STEM)_shift.sdc constraints/doppler_column_reference.tcl \
	$(wildcard $(PARTITION_VIEWS)/doppler_*_clock.tcl)

# The grid drop takes the power per instance that the sign-off configuration gives.
PARTITION_POWER_MW := $(shell python3 -c 'import tomllib; \
	print(tomllib.load(open("$(COLUMN_CONFIG)", "rb"))["power"]["macro_mw"]["doppler"])')

.PHONY: column column-synth early-column column-floorplan column-pdn column-clock column-repair column-route column-finish \
	column-gds column-picture column-bump-array flat-timing flat-timing-fails

column: column-gds column-picture

# SYNTHESIS
$(COLUMN_BUILD)/synth/inputs.sha256: $(COLUMN_DESIGN) FORCE
	@$(STAMP) $@ $(COLUMN_RTL) $(COLUMN_CONSTRAINTS) tools/synth_column.tcl $(PARTITION_LIB) "=$(SYNTH_VERSION)"

$(COLUMN_BUILD)/synth/doppler_column.v: $(COLUMN_BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(COLUMN_SYNTH_RUN) $(@D) $(COLUMN_SDC) $(or $(PARTITION_LIB),-) $(COLUMN_RTL) \
		> $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/results.rpt

column-synth: $(COLUMN_BUILD)/synth/doppler_column.v

# Constraints and budgets at the column's pins, on the netlist from synthesis. Without the
# partition's views the instances have the ports of their RTL.
early-column: $(COLUMN_BUILD)/synth/doppler_column.v
	signoff run $(COLUMN_CONFIG) --early $< --out $(COLUMN_BUILD)/early

# ABSTRACT
$(COLUMN_BUILD)/abstract/inputs.sha256: FORCE
	@$(STAMP) $@ $(PARTITION_VIEWS)/doppler.lef flow/column/abstract.py

$(COLUMN_BUILD)/abstract/doppler.lef: $(COLUMN_BUILD)/abstract/inputs.sha256
	python3 flow/column/abstract.py $(PARTITION_VIEWS)/doppler.lef $@ M9

# FLOORPLAN
$(COLUMN_BUILD)/floorplan/inputs.sha256: $(COLUMN_BUILD)/synth/inputs.sha256 $(COLUMN_BUILD)/abstract/doppler.lef FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/floorplan.tcl $(COLUMN_BUILD)/abstract/doppler.lef \
		$(PARTITION_LIB) "=$(PNR_VERSION)"

$(COLUMN_BUILD)/floorplan/doppler_column.odb: $(COLUMN_BUILD)/floorplan/inputs.sha256 $(COLUMN_BUILD)/synth/doppler_column.v
	@mkdir -p $(@D)
	$(COLUMN_ENV) NETLIST=$(COLUMN_BUILD)/synth/doppler_column.v RESULTS=$(@D) $(COLUMN_RUN) flow/column/floorplan.tcl \
		> $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }

column-floorplan: $(COLUMN_BUILD)/floorplan/doppler_column.odb

# POWER GRID
$(COLUMN_BUILD)/pdn/inputs.sha256: $(COLUMN_BUILD)/floorplan/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/pdn.tcl "=$(PNR_VERSION)"

$(COLUMN_BUILD)/pdn/doppler_column.odb: $(COLUMN_BUILD)/pdn/inputs.sha256 $(COLUMN_BUILD)/floorplan/doppler_column.odb
	@mkdir -p $(@D)
	$(COLUMN_ENV) PREVIOUS=$(COLUMN_BUILD)/floorplan/doppler_column.odb RESULTS=$(@D) $(COLUMN_RUN) flow/column/pdn.tcl \
		> $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/checks.rpt; ! grep -q FAIL $(@D)/checks.rpt

column-pdn: $(COLUMN_BUILD)/pdn/doppler_column.odb

# The bump array of the sign-off configuration is written from the grid by hand, after the
# partition's outline or straps change, and committed with it.
# Three rows of bumps to each instance: sign-off read 2.62% with two (run 012).
BUMP_ROWS = 3

column-bump-array: $(COLUMN_BUILD)/pdn/doppler_column.odb
	python3 flow/column/bump_array.py $(COLUMN_BUILD)/pdn/doppler_column.def $(COLUMN_CONFIG) $(BUMP_ROWS)

# Every bump of the sign-off configuration must land on an M9 wire of its net.
$(COLUMN_BUILD)/bumps/VDD.vsrc: $(COLUMN_CONFIG) flow/column/bumps.py $(COLUMN_BUILD)/pdn/doppler_column.odb
	python3 flow/column/bumps.py $(COLUMN_CONFIG) $(COLUMN_BUILD)/pdn/doppler_column.def 0.63 $(@D)

# CLOCK SPINES
$(COLUMN_BUILD)/clock/inputs.sha256: $(COLUMN_BUILD)/pdn/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/clock.tcl $(COLUMN_CONSTRAINTS) "=$(PNR_VERSION)"

$(COLUMN_BUILD)/clock/doppler_column.odb: $(COLUMN_BUILD)/clock/inputs.sha256 $(COLUMN_BUILD)/pdn/doppler_column.odb
	@mkdir -p $(@D)
	$(COLUMN_ENV) PREVIOUS=$(COLUMN_BUILD)/pdn/doppler_column.odb RESULTS=$(@D) $(COLUMN_RUN) flow/column/clock.tcl \
		> $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/spine.rpt

column-clock: $(COLUMN_BUILD)/clock/doppler_column.odb

# PORT TIMING
# Setup at SS, then hold at FF, each in a session with its own corner.
COLUMN_REPAIR_ENV = $(if $(COLUMN_SPINE_WIRE_LAYER),SPINE_WIRE_LAYER=$(COLUMN_SPINE_WIRE_LAYER))
$(COLUMN_BUILD)/repair/inputs.sha256: $(COLUMN_BUILD)/clock/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/repair.tcl $(COLUMN_CONSTRAINTS) "=$(PNR_VERSION)" \
		$(if $(COLUMN_SPINE_WIRE_LAYER),"=spine wires $(COLUMN_SPINE_WIRE_LAYER)")

$(COLUMN_BUILD)/repair/doppler_column_FF.odb: $(COLUMN_BUILD)/repair/inputs.sha256 $(COLUMN_BUILD)/clock/doppler_column.odb
	@mkdir -p $(@D)
	$(COLUMN_ENV) CORNER=SS PREVIOUS=$(COLUMN_BUILD)/clock/doppler_column.odb RESULTS=$(@D) $(COLUMN_REPAIR_ENV) $(COLUMN_RUN) \
		flow/column/repair.tcl > $(@D)/log_SS.txt 2>&1 || { tail -30 $(@D)/log_SS.txt; exit 1; }
	$(COLUMN_ENV) CORNER=FF PREVIOUS=$(@D)/doppler_column_SS.odb RESULTS=$(@D) $(COLUMN_REPAIR_ENV) $(COLUMN_RUN) \
		flow/column/repair.tcl > $(@D)/log_FF.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log_FF.txt; exit 1; }
	@cat $(@D)/slack_SS.rpt $(@D)/slack_FF.rpt

column-repair: $(COLUMN_BUILD)/repair/doppler_column_FF.odb

# ROUTING
$(COLUMN_BUILD)/route/inputs.sha256: $(COLUMN_BUILD)/repair/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/route.tcl $(COLUMN_CONSTRAINTS) "=$(PNR_VERSION)"

$(COLUMN_BUILD)/route/doppler_column.odb: $(COLUMN_BUILD)/route/inputs.sha256 $(COLUMN_BUILD)/repair/doppler_column_FF.odb
	@mkdir -p $(@D)
	$(COLUMN_ENV) PREVIOUS=$(COLUMN_BUILD)/repair/doppler_column_FF.odb RESULTS=$(@D) $(COLUMN_RUN) flow/column/route.tcl \
		> $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@grep '^abutted nets joined' $(@D)/log.txt
	@echo "router violations: $$(grep -c '^violation type' $(@D)/drc.rpt)"

column-route: $(COLUMN_BUILD)/route/doppler_column.odb

# FILL, OUTPUTS, SPINE SKEW AND GRID DROP
$(COLUMN_BUILD)/finish/inputs.sha256: $(COLUMN_BUILD)/route/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(COLUMN_COMMON) flow/column/finish.tcl $(COLUMN_CONSTRAINTS) $(COLUMN_CONFIG) \
		"=$(PNR_VERSION)" "=partition power $(PARTITION_POWER_MW) mW"

$(COLUMN_BUILD)/finish/doppler_column.odb: $(COLUMN_BUILD)/finish/inputs.sha256 $(COLUMN_BUILD)/route/doppler_column.odb \
		$(COLUMN_BUILD)/bumps/VDD.vsrc
	@mkdir -p $(@D)
	$(COLUMN_ENV) PREVIOUS=$(COLUMN_BUILD)/route/doppler_column.odb RESULTS=$(@D) \
		PARTITION_POWER_MW=$(PARTITION_POWER_MW) BUMPS_DIR=$(COLUMN_BUILD)/bumps $(COLUMN_RUN) flow/column/finish.tcl \
		> $(@D)/log.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/checks.rpt $(@D)/spine.rpt $(@D)/drop.rpt
	@echo "router violations: $$(grep -c '^violation type' $(@D)/drc.rpt)"

column-finish: $(COLUMN_BUILD)/finish/doppler_column.odb

# GDS
# The instances take their layout from the partition's GDS.
COLUMN_GDS_LEFS = $(COLUMN_PLATFORM)/lef/asap7_tech_1x_201209.lef $(COLUMN_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(COLUMN_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(COLUMN_BUILD)/abstract/doppler.lef)
COLUMN_GDS_LIBRARIES = $(COLUMN_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(COLUMN_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(abspath $(PARTITION_GDS))

$(COLUMN_BUILD)/finish/gds.sha256: $(COLUMN_BUILD)/finish/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(PARTITION_GDS) flow/gds.py "=$(COLUMN_KLAYOUT_VERSION)"

$(COLUMN_BUILD)/finish/doppler_column.gds: $(COLUMN_BUILD)/finish/gds.sha256 $(COLUMN_BUILD)/finish/doppler_column.odb
	$(COLUMN_PINNED) klayout -zz -r flow/gds.py -rd design=$(COLUMN_BUILD)/finish/doppler_column.def -rd out=$@ \
		-rd tech=$(COLUMN_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(COLUMN_GDS_LEFS)" -rd gds="$(COLUMN_GDS_LIBRARIES)" \
		> $(COLUMN_BUILD)/finish/gds.log 2>&1 || { rm -f $@; tail -5 $(COLUMN_BUILD)/finish/gds.log; exit 1; }
	@tail -1 $(COLUMN_BUILD)/finish/gds.log

column-gds: $(COLUMN_BUILD)/finish/doppler_column.gds

# PICTURE
column-picture: $(COLUMN_BUILD)/finish/doppler_column.odb
	DEF=$(COLUMN_BUILD)/finish/doppler_column.def PARTITION_LEF=$(abspath $(COLUMN_BUILD)/abstract/doppler.lef) \
		IMAGE=$(abspath $(COLUMN_BUILD))/column.png RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
		$(COLUMN_PINNED) openroad -exit -no_splash flow/column/picture.tcl > $(COLUMN_BUILD)/picture.log 2>&1

# FLAT TIMING
# Both levels' final netlists and parasitics, in each mode at SS and FF. Each mode's summary
# must end with its count of items and hold no FAIL.
FLAT_REPORTS = $(COLUMN_BUILD)/flat
FLAT_ENV = COLUMN_DIR=$(abspath $(COLUMN_BUILD)) PARTITION_DIR=$(abspath $(PARTITION_BUILD))
FLAT_RUN = $(COLUMN_PINNED) $(PNR_RUN) scripts/flat_timing.tcl

flat-timing: $(COLUMN_BUILD)/finish/doppler_column.odb
	@ls $(PARTITION_FINAL) > /dev/null
	@status=0; \
	for mode in func shift; do \
		$(FLAT_ENV) MODE=$$mode SDC=$(abspath $(COLUMN_SDC_STEM))_$$mode.sdc \
			PARTITION_SDC=$(abspath $(PARTITION_SDC_STEM))_$$mode.sdc REPORTS=$(FLAT_REPORTS) $(FLAT_RUN) \
			> $(FLAT_REPORTS)_$$mode.log 2>&1 || status=1; \
		summary=$(FLAT_REPORTS)/summary_$$mode.rpt; \
		grep -E '^(PASS|FAIL)' $$summary || { echo "FAIL $$mode: no summary, see $(FLAT_REPORTS)_$$mode.log"; status=1; }; \
		tail -1 $$summary | grep -qE '^END [0-9]+ items$$' || { echo "FAIL $$mode: summary cut short"; status=1; }; \
	done; \
	exit $$status

# The same run must fail on setup with the clk period cut, and on the west stream's inputs
# with their budget raised. The present period and budget are read from the column's
# constraints; release 1.1 cuts 941 ps to 700 and raises 423 ps to 500.
FLAT_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9]*\) .*/\1/p' $(COLUMN_SDC))
FLAT_STREAM = $(shell sed -n 's/.*-max \[expr {\([0-9]*\) + $$clk_late}\] \[get_ports {s_axis_tdata.*/\1/p' $(COLUMN_SDC))
FLAT_CUT_PERIOD ?= 700
FLAT_LATE_STREAM ?= 500
FLAT_FAILS_ENV = $(FLAT_ENV) MODE=func PARTITION_SDC=$(abspath $(PARTITION_SDC_STEM))_func.sdc

flat-timing-fails: $(COLUMN_BUILD)/finish/doppler_column.odb
	@ls $(PARTITION_FINAL) > /dev/null
	@mkdir -p $(FLAT_REPORTS)/cut_period
	sed 's/-period $(FLAT_PERIOD) /-period $(FLAT_CUT_PERIOD) /' $(COLUMN_SDC) > $(FLAT_REPORTS)/cut_period/func.sdc
	cp constraints/doppler_column_reference.tcl $(FLAT_REPORTS)/cut_period/
	@grep -q -- '-period $(FLAT_CUT_PERIOD) ' $(FLAT_REPORTS)/cut_period/func.sdc
	@if $(FLAT_FAILS_ENV) SDC=$(abspath $(FLAT_REPORTS))/cut_period/func.sdc REPORTS=$(FLAT_REPORTS)/cut_period \
		$(FLAT_RUN) > $(FLAT_REPORTS)/cut_period.log 2>&1; then \
		echo "FAIL flat timing passed with a $(FLAT_CUT_PERIOD) ps clk"; exit 1; fi
	@grep -E '^FAIL func ss all setup' $(FLAT_REPORTS)/cut_period/summary_func.rpt \
		|| { echo "FAIL flat timing failed, but not on setup: see $(FLAT_REPORTS)/cut_period.log"; exit 1; }
	@echo "PASS flat timing catches a $(FLAT_CUT_PERIOD) ps clk"
	@mkdir -p $(FLAT_REPORTS)/late_stream
	sed 's/-max \[expr {$(FLAT_STREAM) + $$clk_late}\]/-max [expr {$(FLAT_LATE_STREAM) + $$clk_late}]/' $(COLUMN_SDC) \
		> $(FLAT_REPORTS)/late_stream/func.sdc
	cp constraints/doppler_column_reference.tcl $(FLAT_REPORTS)/late_stream/
	@grep -q -- '-max \[expr {$(FLAT_LATE_STREAM) + $$clk_late}\] \[get_ports {s_axis_tdata' $(FLAT_REPORTS)/late_stream/func.sdc
	@if $(FLAT_FAILS_ENV) SDC=$(abspath $(FLAT_REPORTS))/late_stream/func.sdc REPORTS=$(FLAT_REPORTS)/late_stream \
		$(FLAT_RUN) > $(FLAT_REPORTS)/late_stream.log 2>&1; then \
		echo "FAIL flat timing passed with the west stream arriving $(FLAT_LATE_STREAM) ps after the edge"; exit 1; fi
	@grep -E '^FAIL func ss stream_in setup' $(FLAT_REPORTS)/late_stream/summary_func.rpt \
		|| { echo "FAIL flat timing failed, but not on the west stream: see $(FLAT_REPORTS)/late_stream.log"; exit 1; }
	@echo "PASS flat timing catches a west stream budget of $(FLAT_LATE_STREAM) ps against $(FLAT_STREAM)"
