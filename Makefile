include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN = doppler
BUILD ?= build/$(DESIGN)
THREADS ?= 8
SDC = constraints/doppler_func.sdc
SDC_PREFIX = constraints/doppler_
PINS = constraints/doppler_pins.csv
STAMP = flow/stamp.sh

# The outline is set in flow/settings.tcl; DIE_WIDTH and DIE_HEIGHT override it for a trial,
# and 'make outline' sizes it from the last synthesis for a growth of GROWTH.
GROWTH ?= 1.2

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))' 2>/dev/null \
	|| ls rtl/*.sv | grep -v '_column\.sv$$')

FLOW_COMMON = flow/settings.tcl flow/setup.tcl
STAGE_ENV = BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) FUNC_SDC=$(abspath $(SDC)) \
	$(if $(DIE_WIDTH),DIE_WIDTH=$(DIE_WIDTH)) $(if $(DIE_HEIGHT),DIE_HEIGHT=$(DIE_HEIGHT))

.DEFAULT_GOAL := all
.PHONY: all synth floorplan pdn place outline check check-flow check-floorplan check-floorplan-cases equivalence equivalence-routed early picture FORCE
all: place

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC) tools/synth.tcl "=$(SYNTH_VERSION)" "=threads $(THREADS)"

$(BUILD)/synth/doppler.v: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH_RUN) $(@D) $(SDC) $(RTL_FILES) > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/results.rpt

synth: $(BUILD)/synth/doppler.v

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl $(SDC) $(PINS) \
		"=$(PNR_VERSION)" "=outline $(DIE_WIDTH) $(DIE_HEIGHT)"

$(BUILD)/floorplan/doppler.odb: $(BUILD)/floorplan/inputs.sha256 $(BUILD)/synth/doppler.v
	@mkdir -p $(@D)
	$(STAGE_ENV) NETLIST=$(BUILD)/synth/doppler.v RESULTS=$(@D) \
		$(PNR_RUN) flow/floorplan.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }

floorplan: $(BUILD)/floorplan/doppler.odb

# POWER GRID
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/pdn.tcl "=$(PNR_VERSION)"

$(BUILD)/pdn/doppler.odb: $(BUILD)/pdn/inputs.sha256 $(BUILD)/floorplan/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/floorplan/doppler.odb RESULTS=$(@D) \
		$(PNR_RUN) flow/pdn.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }

pdn: $(BUILD)/pdn/doppler.odb

# PLACEMENT
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/place.tcl flow/scan.tcl $(SDC) $(PLACE_HOOK) "=$(PNR_VERSION)"

$(BUILD)/place/doppler.odb: $(BUILD)/place/inputs.sha256 $(BUILD)/pdn/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/pdn/doppler.odb RESULTS=$(@D) PLACE_HOOK=$(PLACE_HOOK) \
		$(PNR_RUN) flow/place.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt

place: $(BUILD)/place/doppler.odb

outline: $(BUILD)/place/doppler.odb
	@python3 flow/outline.py $(BUILD) $(GROWTH)

# CHECKS
# The floorplan check and the picture run in OpenROAD itself, which reads the placed DEF.
FLOORPLAN_CHECK = openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
CHECK_CASES = $(wildcard tests/cases/check_floorplan/*.tcl)

check: check-flow check-floorplan check-floorplan-cases equivalence early

check-flow: $(BUILD)/place/doppler.odb
	python3 flow/check_reports.py $(BUILD)

check-floorplan: $(BUILD)/place/doppler.odb
	DEF=$(BUILD)/place/doppler.def $(FLOORPLAN_CHECK) 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL)'

# Each case damages the placed design; the check passes here only if it fails there with
# every line that the case expects.
check-floorplan-cases: $(BUILD)/place/doppler.odb
	@for case in $(CHECK_CASES); do \
		log=$(BUILD)/check_floorplan_$$(basename $$case .tcl).log; \
		if CASE=$$case DEF=$(BUILD)/place/doppler.def $(FLOORPLAN_CHECK) > $$log 2>&1; then \
			echo "FAIL $$case: the check passed"; exit 1; fi; \
		while read -r line; do \
			grep -qF -- "$$line" $$log || { echo "FAIL $$case: no line '$$line' in $$log"; exit 1; }; \
		done < $${case%.tcl}.expected; \
		echo "PASS $$case: caught"; \
	done

# The placed netlist against the RTL, scan ports aside and scan_en held at 0
equivalence: $(BUILD)/place/doppler.odb
	THREADS=$(THREADS) $(EQUIV_RUN) $(BUILD)/equivalence $(BUILD)/place/doppler.v $(BUILD)/synth/stages $(RTL_FILES) \
		> $(BUILD)/equivalence.log 2>&1 || { tail -20 $(BUILD)/equivalence.log; exit 1; }
	@tail -1 $(BUILD)/equivalence.log

# The routed netlist against the RTL
equivalence-routed: $(BUILD)/finish/doppler.odb
	THREADS=$(THREADS) $(EQUIV_RUN) $(BUILD)/equivalence-routed $(BUILD)/finish/doppler.v $(BUILD)/synth/stages $(RTL_FILES) \
		> $(BUILD)/equivalence-routed.log 2>&1 || { tail -20 $(BUILD)/equivalence-routed.log; exit 1; }
	@tail -1 $(BUILD)/equivalence-routed.log

early: $(BUILD)/place/doppler.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/doppler.def --out build/signoff-early/$(DESIGN)

picture: $(BUILD)/place/doppler.odb
	DEF=$(BUILD)/place/doppler.def IMAGE=$(abspath $(BUILD))/place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1
# RELEASE
# Release 1.1 is release 1.0's partition with one patch, and the column places that patch
# build.
RELEASE_PATCH = ro_write_error
PARTITION_BUILD ?= build/doppler-eco/$(RELEASE_PATCH)

include ci.mk
include flow/simchecks.mk
include flow/grade.mk
include flow/spares.mk
include flow/fix.mk
include flow/fix_checks.mk
include flow/release3.mk
include flow/backend.mk
include flow/handoff.mk
include flow/column.mk
include flow/column_feed.mk
include flow/column_1200.mk
include flow/column_spares.mk
include flow/column_write_refused.mk
include flow/column_release3.mk
include flow/signoff.mk
