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

ifeq ($(METAL_FIX),)
$(BUILD)/eco/doppler.odb: $(BUILD)/eco/inputs.sha256 $(ECO_FROM)
	@mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS=$(ECO_FROM) RESULTS=$(@D) SHIFT_SDC=$(SHIFT_SDC) PATCH=$(PATCH_SCRIPT) \
		STAGE_HOOK=$(call hook,$(ECO_HOOK)) $(PINNED) $(PNR_RUN) $(ECO_SCRIPT) > $(@D)/log.txt 2>&1 \
		|| { rm -f $@; tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt
else
# A metal-only fix: the patch edits the netlist, its changed nets route in a session of their
# own with every other wire held, their wiring is spliced into the patched DEF, and the result
# is read back as the routed database.
$(BUILD)/eco/doppler.odb: $(BUILD)/eco/inputs.sha256 $(ECO_FROM)
	@mkdir -p $(@D)
	@rm -f $(@D)/patched.odb $(@D)/patched.def $(@D)/routed_changes.def $(@D)/spliced.def $(@D)/changed_nets.txt
	$(STAGE_ENV) PREVIOUS=$(ECO_FROM) RESULTS=$(@D) HELD_LAYERS="$(METAL_HELD_LAYERS)" \
		$(PINNED) $(PNR_RUN) $(ECO_SCRIPT) > $(@D)/patch.log 2>&1 || { tail -30 $(@D)/patch.log; exit 1; }
	$(STAGE_ENV) RESULTS=$(@D) FREE_LAYERS=$(METAL_FREE_LAYERS) \
		$(PINNED) $(PNR_RUN) flow/metal_route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@test ! -s $(@D)/route_drc.rpt || { echo "the router left violations, see $(@D)/route_drc.rpt"; exit 1; }
	python3 scripts/def_splice.py $(@D)/patched.def $(@D)/routed_changes.def $(@D)/changed_nets.txt $(@D)/spliced.def
	$(STAGE_ENV) RESULTS=$(@D) SHIFT_SDC=$(SHIFT_SDC) \
		$(PINNED) $(PNR_RUN) flow/metal_load.tcl > $(@D)/log.txt 2>&1 || { rm -f $@; tail -30 $(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.rpt
endif

eco: $(BUILD)/eco/doppler.odb
