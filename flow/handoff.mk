HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_COPIES = doppler.gds doppler.lef doppler.v $(foreach corner,$(HANDOFF_CORNERS),doppler_$(corner).lib doppler_$(corner)_clock.tcl)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/doppler_$(corner).spef)
HANDOFF_SDC = $(HANDOFF)/doppler_func.sdc $(HANDOFF)/doppler_shift.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(HANDOFF_COPIES) doppler_pins.csv check_views.rpt sdc_readback.rpt) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(if $(HANDOFF_SPARES),$(HANDOFF)/spares.csv)

HANDOFF_RELEASE ?= 1.0
HANDOFF_PATCH ?=
HANDOFF_GRADE ?=
HANDOFF_SPARES ?=
HANDOFF_FIX ?=

.PHONY: handoff handoff-3.0 handoff-2.1 handoff-2.0 handoff-1.2 handoff-1.1 handoff-1.0 handoff-build handoff-cases

# RELEASES
# Release 3.0 is a new layout on release 1.0's outline and pins, whose abstract and pin order it
# must equal. Release 2.1 is the metal-only fix on release 2.0, whose abstract and pin order it must equal,
# and its manifest names the layers that changed and marks the used spares. Release 2.0 is
# release 1.1's base with spare cells, and release 1.2 the 1.2 GHz grade closed from release
# 1.1; both must equal release 1.1's abstract and pin order. Release 1.1 is the
# patch build of RELEASE_PATCH, and release 1.0's views stay buildable from the released build.
handoff-1.2:
	$(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RELEASED=$(GRADE_FROM) HANDOFF_RELEASE=1.2 \
		HANDOFF_PATCH=release-1.1 HANDOFF_GRADE=doppler_1200 handoff-build

handoff handoff-3.0:
	$(MAKE) --no-print-directory BUILD=$(RELEASE3_BUILD) RTL_FILES="$(RELEASE3_RTL)" RELEASED=build/doppler \
		HANDOFF_RELEASE=3.0 HANDOFF_PATCH=release-1.0 handoff-build

handoff-2.1: fix-layers
	$(MAKE) --no-print-directory BUILD=$(FIX_BUILD) RELEASED=$(SPARES_BUILD) PATCH=$(FIX_PATCH) HANDOFF_RELEASE=2.1 \
		HANDOFF_PATCH=release-2.0 HANDOFF_SPARES=1 HANDOFF_FIX=$(FIX_PATCH) handoff-build

handoff-2.0:
	$(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) RELEASED=$(SPARES_FROM) HANDOFF_RELEASE=2.0 \
		HANDOFF_PATCH=release-1.1 HANDOFF_SPARES=1 handoff-build

handoff-1.1:
	$(MAKE) --no-print-directory BUILD=$(PARTITION_BUILD) PATCH=$(RELEASE_PATCH) HANDOFF_RELEASE=1.1 \
		HANDOFF_PATCH=$(RELEASE_PATCH) handoff-build

handoff-1.0:
	$(MAKE) --no-print-directory BUILD=$(RELEASED) HANDOFF_RELEASE=1.0 handoff-build

handoff-build: finish gds views $(HANDOFF)/manifest.json
	@HANDOFF_SPARES=$(HANDOFF_SPARES) python3 scripts/handoff_manifest.py verify $(HANDOFF) $(BUILD)

# COPIES
$(HANDOFF)/doppler.gds: $(FINAL)/doppler.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/doppler.v: $(FINAL)/doppler.odb
	@mkdir -p $(@D)
	cp $(FINAL)/doppler.v $@

$(HANDOFF)/doppler.lef: $(BUILD)/views/doppler.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/doppler_%.lib: $(BUILD)/views/doppler_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The clock arrival comes out of the view's session, after the view itself.
$(HANDOFF)/doppler_%_clock.tcl: $(BUILD)/views/doppler_%.lib
	@mkdir -p $(@D)
	@test $(BUILD)/views/doppler_$*_clock.tcl -nt $< || { echo "FAIL no clock arrival written with $<"; exit 1; }
	cp $(BUILD)/views/doppler_$*_clock.tcl $@

# PARASITICS
# The thread count is set for this session alone, since the synthesis stamp holds THREADS.
$(HANDOFF_SPEF): private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_SPEF) &: $(FINAL)/doppler.odb scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(STAGE_ENV) DATABASE=$(FINAL)/doppler.odb RESULTS=$(HANDOFF) $(PINNED) $(PNR_RUN) scripts/handoff_spef.tcl \
		> $(HANDOFF_WORK)/spef.log 2>&1 || { rm -f $(HANDOFF_SPEF); tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }

# CONSTRAINTS
$(HANDOFF)/doppler_%.sdc: $(SDC_PREFIX)%.sdc $(HANDOFF)/doppler.v $(HANDOFF_SPEF) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	CORNERS="$(HANDOFF_CORNERS)" KIND=source SDC=$< NETLIST=$(HANDOFF)/doppler.v SPEF_DIR=$(HANDOFF) OUT=$@ \
		$(PINNED) sta -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Each report is kept only when its check passes.
SDC_CHECK = SDC_PREFIX=$(SDC_PREFIX) $(PINNED) python3 scripts/handoff_sdc_check.py
$(HANDOFF)/sdc_readback.rpt: $(HANDOFF_SDC) scripts/handoff_sdc_check.py scripts/handoff_sdc.tcl
	$(SDC_CHECK) $(HANDOFF_WORK)/readback $(HANDOFF)/doppler.v $(HANDOFF) $(HANDOFF) | tee $(HANDOFF_WORK)/sdc_readback.rpt
	mv $(HANDOFF_WORK)/sdc_readback.rpt $@

$(HANDOFF)/check_views.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/doppler_$(corner).lib) $(VIEW_SDC) \
		$(FINAL)/doppler.odb scripts/check_views.py scripts/port_slack.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(OWN_CHECKS) views | tee $(HANDOFF_WORK)/check_views.rpt
	mv $(HANDOFF_WORK)/check_views.rpt $@

# SPARE LIST
# A fix's list marks the spares that it uses, which must be those of its configuration.
$(HANDOFF)/spares.csv: $(FINAL)/doppler.odb scripts/spare_report.py $(if $(HANDOFF_FIX),$(FIX_SPARES))
	@mkdir -p $(HANDOFF_WORK)
	$(SPARE_REPORT) --list $@ $(if $(HANDOFF_FIX),--used $(FIX_SPARES)) $(FINAL)/doppler.def $(HANDOFF_WORK)/spares.rpt $(SPARE_LEFS)

# PIN ORDER
$(HANDOFF)/doppler_pins.csv: $(PINS) $(FINAL)/doppler.odb scripts/handoff_pins.py
	@mkdir -p $(@D)
	python3 scripts/handoff_pins.py $(PINS) $(FINAL)/doppler.def $@

# MANIFEST
# A patch's manifest also holds the released abstract and pin order, which it must equal.
RELEASED_PINS = $(HANDOFF_WORK)/released_pins.csv

$(RELEASED_PINS): $(PINS) $(RELEASED)/finish/doppler.def scripts/handoff_pins.py
	@mkdir -p $(@D)
	python3 scripts/handoff_pins.py $(PINS) $(RELEASED)/finish/doppler.def $@

$(HANDOFF)/manifest.json: $(HANDOFF_FILES) scripts/handoff_manifest.py $(if $(HANDOFF_PATCH),$(RELEASED_PINS)) \
		$(if $(HANDOFF_FIX),$(BUILD)/layers.rpt)
	SDC_PREFIX=$(SDC_PREFIX) HANDOFF_GRADE=$(HANDOFF_GRADE) HANDOFF_SPARES=$(HANDOFF_SPARES) \
		HANDOFF_FIX=$(HANDOFF_FIX) $(if $(HANDOFF_FIX),HANDOFF_LAYERS=$(BUILD)/layers.rpt) \
		python3 scripts/handoff_manifest.py write $(BUILD) $(HANDOFF) $(HANDOFF_RELEASE) \
		$(if $(HANDOFF_PATCH),$(HANDOFF_PATCH) $(RELEASED)/views/doppler.lef $(RELEASED_PINS))

# BAD INPUTS
# Each check must fail on a damaged copy: the manifest on a changed and on a missing file, the
# read-back on a clock period 10 ps short, and the pin check on a pin file with clk 0.48 um off.
CASES = $(HANDOFF_WORK)/cases

handoff-cases: $(HANDOFF)/manifest.json
	@rm -rf $(CASES) && mkdir -p $(CASES)/changed $(CASES)/missing
	@for file in $(HANDOFF)/*; do ln -s $(abspath $$file) $(CASES)/changed/; ln -s $(abspath $$file) $(CASES)/missing/; done
	@rm $(CASES)/changed/doppler_pins.csv && sed '2s/17.292/17.676/' $(HANDOFF)/doppler_pins.csv > $(CASES)/changed/doppler_pins.csv
	@rm $(CASES)/missing/doppler_tt.spef
	@status=0; \
	expect() { if grep -q -- "$$2" $$1; then echo "caught $$1: $$(grep -m1 -- "$$2" $$1)"; else echo "FAIL $$1: no line '$$2'"; status=1; fi; }; \
	if python3 scripts/handoff_manifest.py verify $(CASES)/changed > $(CASES)/changed.log; then \
		echo "FAIL changed pin file: the manifest check passed"; status=1; \
	else expect $(CASES)/changed.log 'FAIL manifest: doppler_pins.csv: sha256'; fi; \
	if python3 scripts/handoff_manifest.py verify $(CASES)/missing > $(CASES)/missing.log; then \
		echo "FAIL missing SPEF: the manifest check passed"; status=1; \
	else expect $(CASES)/missing.log 'FAIL manifest: doppler_tt.spef: missing'; fi; \
	sed 's/-period 941.000/-period 931.000/' $(HANDOFF)/doppler_func.sdc > $(CASES)/short_period.sdc; \
	if $(SDC_CHECK) $(CASES)/readback $(HANDOFF)/doppler.v $(HANDOFF) $(HANDOFF) func=$(CASES)/short_period.sdc > $(CASES)/short_period.log; then \
		echo "FAIL short period: the read-back passed"; status=1; \
	else expect $(CASES)/short_period.log 'FAIL sdc func: worst setup at SS'; fi; \
	sed 's/^west,M4,clk,58.332/west,M4,clk,58.812/' $(PINS) > $(CASES)/moved_clk.csv; \
	python3 scripts/handoff_pins.py $(CASES)/moved_clk.csv $(FINAL)/doppler.def $(CASES)/moved_clk_out.csv > $(CASES)/moved_clk.log || status=1; \
	expect $(CASES)/moved_clk.log 'NOTE pins: 1 port differs'; \
	exit $$status
