# PATCH BUILDS
# A patch is applied to a copy of the released routed database in a build folder of its own,
# which then runs the ECO stage, finish, GDS and views like the partition's build.
PATCH_DIR ?= eco
RELEASED ?= build/doppler
PATCH_BUILD ?= build/doppler-eco/$(PATCH)
RELEASED_DB ?= $(firstword $(wildcard $(RELEASED)/eco/doppler.odb) $(RELEASED)/route/doppler.odb)

ifneq ($(PATCH),)
ifeq ($(abspath $(BUILD)),$(abspath $(PATCH_BUILD)))
PATCH_SCRIPT = $(PATCH_DIR)/$(PATCH)/patch.tcl
PATCH_FILES = $(sort $(wildcard $(PATCH_DIR)/$(PATCH)/*))
ECO_FROM = $(BUILD)/released/doppler.odb
ECO_FROM_STAMP = $(BUILD)/released/inputs.sha256

$(BUILD)/released/inputs.sha256: FORCE
	@$(STAMP) $@ $(RELEASED_DB) $(basename $(RELEASED_DB)).def

$(BUILD)/released/doppler.odb: $(BUILD)/released/inputs.sha256
	cp $(basename $(RELEASED_DB)).def $(@D)/doppler.def
	cp $(RELEASED_DB) $@
endif
endif

.PHONY: eco-patch
eco-patch:
	@test -n "$(PATCH)" || { echo "eco-patch: name the patch with PATCH=NAME"; exit 1; }
	@test -f $(PATCH_DIR)/$(PATCH)/patch.tcl || { echo "eco-patch: no $(PATCH_DIR)/$(PATCH)/patch.tcl"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(PATCH_BUILD) finish gds views
