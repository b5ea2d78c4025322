# RELEASE 3.0
# Release 3.0 lays out anew the copy patched with ro_write_error, write_refused_flag and
# port_defects, with the partition's own flow, outline and pins. It is not built on an earlier
# routed database, so the scripts of the metal-only fix (release 2.1) are not part of it.
RELEASE3_PATCH = port_defects
RELEASE3_BUILD = build/doppler-release3
RELEASE3_SOURCE = build/doppler-eco/$(RELEASE3_PATCH)/source
RELEASE3_RTL := $(addprefix $(RELEASE3_SOURCE)/,$(shell python3 -c 'import json; \
	print(" ".join(json.load(open("designs/doppler.json"))["files"]))'))
RELEASE3_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE3_BUILD) RTL_FILES="$(RELEASE3_RTL)" \
	SIMCHECK_DIR=$(RELEASE3_BUILD)/simchecks

# Every make of the build takes the patched RTL and its ECO script, which the ECO stage
# runs in place of a patch ("Back end", section "Release 3.0"), whatever calls it.
ifeq ($(abspath $(BUILD)),$(abspath $(RELEASE3_BUILD)))
override RTL_FILES := $(RELEASE3_RTL)
SIMCHECK_DIR = $(RELEASE3_BUILD)/simchecks
PATCH_SCRIPT = flow/release3_eco.tcl
PATCH_FILES = flow/release3_eco.tcl
endif

.PHONY: release3 release3-checks release3-equivalence release3-equivalence-fails \
	release3-picture

# LAYOUT
release3:
	$(MAKE) --no-print-directory eco-source PATCH=$(RELEASE3_PATCH)
	+$(RELEASE3_MAKE) gds views

# OWN CHECKS
# Clock tree at SS, TT and FF in both modes, cells and SLVT share, views against flat timing,
# scan shift through every chain and the four-state reset check.
release3-checks:
	+$(RELEASE3_MAKE) own-checks scan-shift reset-xcheck

# EQUIVALENCE
# The routed netlist against the patched RTL, and against the function before port_defects,
# where the proof must fail.
release3-equivalence:
	+$(RELEASE3_MAKE) equivalence-routed

RELEASE3_BEFORE = build/doppler-eco/$(PATCH_BELOW_$(RELEASE3_PATCH))/source
RELEASE3_FAILS_AT = s_axis_tready

release3-equivalence-fails: $(RELEASE3_BUILD)/finish/doppler.odb
	@$(MAKE) --no-print-directory eco-source PATCH=$(PATCH_BELOW_$(RELEASE3_PATCH))
	@$(MAKE) --no-print-directory BUILD=build/doppler-eco/$(PATCH_BELOW_$(RELEASE3_PATCH)) \
		RTL_FILES="$(addprefix $(RELEASE3_BEFORE)/,$(RTL_FILES))" synth
	@log=$(RELEASE3_BUILD)/equivalence-before.log; \
	if THREADS=$(THREADS) $(EQUIV_RUN) $(RELEASE3_BUILD)/equivalence-before $(RELEASE3_BUILD)/finish/doppler.v \
		build/doppler-eco/$(PATCH_BELOW_$(RELEASE3_PATCH))/synth/stages $(addprefix $(RELEASE3_BEFORE)/,$(RTL_FILES)) \
		> $$log 2>&1; then echo "FAIL release 3.0 proved equal to the function before port_defects"; exit 1; fi; \
	grep -qF '$(RELEASE3_FAILS_AT)' $$log || { echo "FAIL the proof failed, but not at $(RELEASE3_FAILS_AT)"; tail -3 $$log; exit 1; }; \
	tail -2 $$log; echo "PASS release 3.0 differs from the function before port_defects at $(RELEASE3_FAILS_AT)"

# PICTURE
release3-picture:
	+$(RELEASE3_MAKE) routed-picture
