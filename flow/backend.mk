SHIFT_SDC ?= constraints/doppler_shift.sdc
PLATFORM = $(FLOW_HOME)/platforms/asap7
CORES ?= 0-7
PINNED = taskset -c $(CORES)
BACKEND_COMMON = $(FLOW_COMMON) flow/corners.tcl
HOOKS = tools/hooks
hook = $(wildcard $(HOOKS)/backend_$(1).tcl)

.PHONY: cts route finish gds views own-checks own-checks-cases check-clock-tree check-cells check-views routed-picture

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/cts.tcl $(SDC) $(call hook,cts) "=$(PNR_VERSION)"

$(BUILD)/cts/doppler.odb: $(BUILD)/cts/inputs.sha256 $(BUILD)/place/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/place/doppler.odb RESULTS=$(@D) STAGE_HOOK=$(call hook,cts) \
		$(PINNED) $(PNR_RUN) flow/cts.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt

cts: $(BUILD)/cts/doppler.odb

# ROUTING
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/route.tcl $(SDC) $(call hook,route) "=$(PNR_VERSION)"

$(BUILD)/route/doppler.odb: $(BUILD)/route/inputs.sha256 $(BUILD)/cts/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/cts/doppler.odb RESULTS=$(@D) STAGE_HOOK=$(call hook,route) \
		$(PINNED) $(PNR_RUN) flow/route.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt

route: $(BUILD)/route/doppler.odb

include flow/eco.mk

# FILL AND OUTPUTS
$(BUILD)/finish/inputs.sha256: $(BUILD)/eco/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/finish.tcl $(SDC) $(call hook,finish) "=$(PNR_VERSION)"

$(BUILD)/finish/doppler.odb: $(BUILD)/finish/inputs.sha256 $(BUILD)/eco/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/eco/doppler.odb RESULTS=$(@D) STAGE_HOOK=$(call hook,finish) \
		$(PINNED) $(PNR_RUN) flow/finish.tcl > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/checks.rpt $(@D)/summary.rpt

finish: $(BUILD)/finish/doppler.odb

# GDS
# The SRAMs have no layout in the kit, so their cells stay empty.
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef
GDS_LIBRARIES = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/finish/gds.sha256: $(BUILD)/finish/inputs.sha256 FORCE
	@$(STAMP) $@ $< flow/gds.py "=$(KLAYOUT_VERSION)"

$(BUILD)/finish/doppler.gds: $(BUILD)/finish/gds.sha256 $(BUILD)/finish/doppler.odb
	$(PINNED) klayout -zz -r flow/gds.py -rd design=$(BUILD)/finish/doppler.def -rd out=$@ \
		-rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
		-rd empty="fakeram*" > $(@D)/gds.log 2>&1 || { rm -f $@; tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

gds: $(BUILD)/finish/doppler.gds

# VIEWS
# Each corner is written in a session of its own.
VIEW_SDC = $(BUILD)/views/doppler_views.sdc
VIEW_ENV = $(STAGE_ENV) PREVIOUS=$(BUILD)/finish/doppler.odb SPEF=$(BUILD)/finish/doppler.spef VIEW_SDC=$(VIEW_SDC) \
	RESULTS=$(BUILD)/views STAGE_HOOK=$(call hook,views)

$(BUILD)/views/inputs.sha256: $(BUILD)/finish/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/views.tcl $(SDC) $(call hook,views) "=$(PNR_VERSION)" "=$(VIEW_SDC_DROP)"

# The views serve both of the column's modes, so scan_en and test_mode are left free: the
# scan outputs and inputs then keep their arcs, which the functional case analysis removes.
VIEW_SDC_DROP = -e '^set_driving_cell' -e '^set_case_analysis'

$(VIEW_SDC): $(BUILD)/views/inputs.sha256
	grep -v $(VIEW_SDC_DROP) $(SDC) > $@

$(BUILD)/views/doppler_%.lib: $(BUILD)/views/inputs.sha256 $(VIEW_SDC) $(BUILD)/finish/doppler.odb
	$(VIEW_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(PINNED) $(PNR_RUN) flow/views.tcl \
		> $(@D)/log_$*.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log_$*.txt; exit 1; }

$(BUILD)/views/doppler.lef: $(BUILD)/views/inputs.sha256 $(VIEW_SDC) $(BUILD)/finish/doppler.odb
	$(VIEW_ENV) CORNER=TT ABSTRACT=$@ $(PINNED) $(PNR_RUN) flow/views.tcl \
		> $(@D)/log_abstract.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log_abstract.txt; exit 1; }

views: $(BUILD)/views/doppler_ss.lib $(BUILD)/views/doppler_tt.lib $(BUILD)/views/doppler_ff.lib $(BUILD)/views/doppler.lef

# OWN CHECKS
# Each check prints a PASS or FAIL line per item; all of them run before the target fails.
FINAL = $(BUILD)/finish
OWN_CHECKS = PINNED="$(PINNED)" SDC_PREFIX=$(SDC_PREFIX) scripts/own_checks.sh $(BUILD)

own-checks: $(FINAL)/doppler.odb views
	@$(OWN_CHECKS) clock-tree cells views

check-clock-tree: $(FINAL)/doppler.odb
	@$(OWN_CHECKS) clock-tree

check-cells: $(FINAL)/doppler.odb
	@$(OWN_CHECKS) cells

check-views: views
	@$(OWN_CHECKS) views

# Each check must fail on its own bad input.
own-checks-cases: $(FINAL)/doppler.odb views
	@$(OWN_CHECKS) cases

# PICTURE
routed-picture: $(FINAL)/doppler.odb
	DEF=$(FINAL)/doppler.def IMAGE=$(abspath $(BUILD))/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
