SHIFT_SDC = constraints/doppler_shift.sdc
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

# FILL AND OUTPUTS
$(BUILD)/finish/inputs.sha256: $(BUILD)/route/inputs.sha256 FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/finish.tcl $(SDC) $(call hook,finish) "=$(PNR_VERSION)"

$(BUILD)/finish/doppler.odb: $(BUILD)/finish/inputs.sha256 $(BUILD)/route/doppler.odb
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(BUILD)/route/doppler.odb RESULTS=$(@D) STAGE_HOOK=$(call hook,finish) \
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
	@$(STAMP) $@ $< $(BACKEND_COMMON) flow/views.tcl $(SDC) $(call hook,views) "=$(PNR_VERSION)"

$(VIEW_SDC): $(BUILD)/views/inputs.sha256
	grep -v '^set_driving_cell' $(SDC) > $@

$(BUILD)/views/doppler_%.lib: $(BUILD)/views/inputs.sha256 $(VIEW_SDC) $(BUILD)/finish/doppler.odb
	$(VIEW_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(PINNED) $(PNR_RUN) flow/views.tcl \
		> $(@D)/log_$*.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log_$*.txt; exit 1; }

$(BUILD)/views/doppler.lef: $(BUILD)/views/inputs.sha256 $(VIEW_SDC) $(BUILD)/finish/doppler.odb
	$(VIEW_ENV) CORNER=TT ABSTRACT=$@ $(PINNED) $(PNR_RUN) flow/views.tcl \
		> $(@D)/log_abstract.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log_abstract.txt; exit 1; }

views: $(BUILD)/views/doppler_ss.lib $(BUILD)/views/doppler_tt.lib $(BUILD)/views/doppler_ff.lib $(BUILD)/views/doppler.lef

# OWN CHECKS
# Each check prints a PASS or FAIL line per item and exits with 1 on any failure; all of
# them run before the target fails.
FINAL = $(BUILD)/finish
CHECK_MODES = func:$(SDC) shift:$(SHIFT_SDC)
CHECK_CORNERS = SS TT FF

own-checks: $(FINAL)/doppler.odb views
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# The six sessions run side by side, one thread each. Scan enable holds the clock gates open
# in shift mode and is freed for the measurement.
check-clock-tree: $(FINAL)/doppler.odb
	@mkdir -p $(BUILD)/checks
	@for pair in $(CHECK_MODES); do \
		mode=$${pair%%:*}; sdc=$${pair#*:}; \
		for corner in $(CHECK_CORNERS); do \
			log=$(BUILD)/checks/clock_tree_$${mode}_$$corner.log; rm -f $$log; \
			MODE=$$mode CORNER=$$corner SDC=$$sdc GATE_ENABLES=scan_en NETLIST=$(FINAL)/doppler.v SPEF=$(FINAL)/doppler.spef \
				$(PINNED) sta -no_splash -exit scripts/check_clock_tree.tcl > $$log 2>&1 & \
		done; \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for pair in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			log=$(BUILD)/checks/clock_tree_$${pair%%:*}_$$corner.log; \
			grep -E '^(PASS|FAIL)' $$log || { echo "FAIL $${pair%%:*} $$corner: no result, see $$log"; status=1; }; \
		done; \
	done; \
	exit $$status

check-cells: $(FINAL)/doppler.odb
	@mkdir -p $(BUILD)/checks
	@DEF=$(FINAL)/doppler.def $(PINNED) openroad -exit -no_splash scripts/check_cells.tcl > $(BUILD)/checks/cells.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/checks/cells.log || { echo "FAIL cells: no result"; status=1; }; \
	exit $$status

check-views: views
	@$(PINNED) python3 scripts/check_views.py $(BUILD)/checks/views $(FINAL)/doppler.v $(FINAL)/doppler.spef $(VIEW_SDC) $(BUILD)/views

# Each check must fail on a bad input: a tight clock path slew limit, a late clock source and
# a slow leaf buffer, a small block full of SLVT cells, and the fast view timed at the slow corner.
own-checks-cases: $(FINAL)/doppler.odb views
	@mkdir -p $(BUILD)/checks/cases
	@status=0; \
	for sdc in tests/cases/backend/clock_*.sdc; do \
		log=$(BUILD)/checks/cases/$$(basename $$sdc .sdc).log; \
		if MODE=func CORNER=TT SDC=$$sdc NETLIST=$(FINAL)/doppler.v SPEF=$(FINAL)/doppler.spef \
			$(PINNED) sta -no_splash -exit scripts/check_clock_tree.tcl > $$log 2>&1; then \
			echo "FAIL $$sdc: the clock tree check passed"; status=1; \
		else grep -m1 '^FAIL' $$log | sed "s|^|caught $$sdc: |" || { echo "FAIL $$sdc: no result"; status=1; }; fi; \
	done; \
	if DEF=tests/cases/backend/dense_slvt.def openroad -exit -no_splash scripts/check_cells.tcl > $(BUILD)/checks/cases/cells.log 2>&1; then \
		echo "FAIL dense_slvt.def: the cell check passed"; status=1; \
	else grep '^FAIL' $(BUILD)/checks/cases/cells.log | sed 's|^|caught dense_slvt.def: |'; fi; \
	if $(PINNED) python3 scripts/check_views.py $(BUILD)/checks/cases/views $(FINAL)/doppler.v $(FINAL)/doppler.spef $(VIEW_SDC) \
		$(BUILD)/views SS=$(BUILD)/views/doppler_ff.lib TT=$(BUILD)/views/doppler_ff.lib > $(BUILD)/checks/cases/views.log 2>&1; then \
		echo "FAIL views: the fast view passed at the slow corner"; status=1; \
	else grep -m1 '^FAIL views SS' $(BUILD)/checks/cases/views.log | sed 's|^|caught fast view: |'; fi; \
	exit $$status

# PICTURE
routed-picture: $(FINAL)/doppler.odb
	DEF=$(FINAL)/doppler.def IMAGE=$(abspath $(BUILD))/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
