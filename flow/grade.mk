# THE 1.2 GHZ GRADE
# Release 1.1's routed database, closed again for clk at 833 ps in a build of its own. The
# grade's ECO stage is flow/grade.tcl; finish, GDS and views are the partition's rules.
GRADE_BUILD ?= build/doppler-1200
GRADE_FROM ?= build/doppler-eco/$(RELEASE_PATCH)
GRADE_SDC = constraints/doppler_1200_func.sdc
GRADE_SHIFT_SDC = constraints/doppler_1200_shift.sdc
GRADE_RTL = $(addprefix $(GRADE_FROM)/source/,$(RTL_FILES))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)" \
	SIMCHECK_DIR=$(GRADE_BUILD)/simchecks

ifeq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))
SDC = $(GRADE_SDC)
SHIFT_SDC = $(GRADE_SHIFT_SDC)
ECO_SCRIPT = flow/grade.tcl
ECO_HOOK = grade
ECO_FROM = $(BUILD)/released/doppler.odb
ECO_FROM_STAMP = $(BUILD)/released/inputs.sha256
SDC_PREFIX = constraints/doppler_1200_

$(BUILD)/released/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_FROM)/eco/doppler.odb $(GRADE_FROM)/eco/doppler.def

$(BUILD)/released/doppler.odb: $(BUILD)/released/inputs.sha256
	cp $(GRADE_FROM)/eco/doppler.def $(@D)/doppler.def
	cp $(GRADE_FROM)/eco/doppler.odb $@
endif

.PHONY: grade grade-source grade-equivalence grade-checks grade-picture

# DESIGN DESCRIPTION
# Release 1.1's patched copy, with clk at 833 ps and the grade's constraints.
GRADE_DESIGN = $(GRADE_BUILD)/design/doppler.json

$(GRADE_DESIGN): $(GRADE_FROM)/source/designs/$(DESIGN).json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]; \
		clock["period_ns"] = clock["target_ns"] = 0.833; \
		design["flow"]["sdc"] = [sys.argv[3]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(GRADE_SDC)

grade-source: $(GRADE_DESIGN)

# LAYOUT
grade: grade-source
	$(MAKE) --no-print-directory PATCH=$(RELEASE_PATCH) eco-patch
	$(GRADE_MAKE) finish gds views

# The grade's routed netlist against release 1.1's RTL
grade-equivalence: $(GRADE_BUILD)/finish/doppler.odb
	THREADS=$(THREADS) $(EQUIV_RUN) $(GRADE_BUILD)/equivalence-routed $(GRADE_BUILD)/finish/doppler.v \
		$(GRADE_FROM)/synth/stages $(GRADE_RTL) > $(GRADE_BUILD)/equivalence-routed.log 2>&1 \
		|| { tail -20 $(GRADE_BUILD)/equivalence-routed.log; exit 1; }
	@tail -1 $(GRADE_BUILD)/equivalence-routed.log

# Own checks, scan shift and reset X of the grade's routed block
grade-checks:
	$(GRADE_MAKE) own-checks scan-shift reset-xcheck

# Picture of the grade's block: SLVT cells in red, the cells that its stage added in blue
GRADE_PICTURE_ADDED = $(shell awk '$$2 == "added" {print $$3}' $(GRADE_BUILD)/eco/cells.rpt 2>/dev/null)

grade-picture: $(GRADE_BUILD)/finish/doppler.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/grade_picture.py -rd gds=$(GRADE_BUILD)/finish/doppler.gds \
		-rd design=$(GRADE_BUILD)/finish/doppler.def -rd added="$(GRADE_PICTURE_ADDED)" \
		-rd lefs="$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef" -rd out=$(GRADE_BUILD)/grade.png
