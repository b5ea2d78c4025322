# ECO
# The stage repairs the routed block on extracted wires. A patch build starts it from a copy
# of the released routed database instead.
include eco/patch.mk
ECO_FROM ?= $(BUILD)/route/doppler.odb
ECO_FROM_STAMP ?= $(BUILD)/route/inputs.sha256
ECO_SCRIPT ?= flow/eco.tcl
ECO_HOOK ?= eco
# Scripts that the stage calls besides its own
ECO_EXTRA ?=

.PHONY: eco

$(BUILD)/eco/inputs.sha256: $(ECO_FROM_STAMP) FORCE
	@$(STAMP) $@ $< $(BACKEND_COMMON) $(ECO_SCRIPT) flow/eco_procs.tcl $(ECO_EXTRA) $(SDC) $(SHIFT_SDC) $(call hook,$(ECO_HOOK)) $(PATCH_FILES) "=$(PNR_VERSION)"

$(BUILD)/eco/doppler.odb: $(BUILD)/eco/inputs.sha256 $(ECO_FROM)
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(ECO_FROM) RESULTS=$(@D) SHIFT_SDC=$(SHIFT_SDC) PATCH=$(PATCH_SCRIPT) \
		STAGE_HOOK=$(call hook,$(ECO_HOOK)) $(PINNED) $(PNR_RUN) $(ECO_SCRIPT) > $(@D)/log.txt 2>&1 \
		|| { rm -f $@; tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt

eco: $(BUILD)/eco/doppler.odb
