# PATCH BUILDS
# A patch is applied to a copy of the released routed database in a build folder of its own,
# which then runs the ECO stage, finish, GDS and views like the partition's build.
PATCH_DIR ?= eco
PATCH_BUILD ?= build/doppler-eco/$(PATCH)

# A metal-only fix starts from release 2.0's final database, fill included, and holds the
# layers above M6 with the grid and the top routing layer; its changed nets route on M2 to M6.
PATCH_KIND_write_refused_flag = metal
PATCH_RELEASED_write_refused_flag = build/doppler-spares
METAL_HELD_LAYERS = M7 M8 M9 V6 V7 V8
METAL_FREE_LAYERS = M2-M6

RELEASED ?= $(or $(PATCH_RELEASED_$(PATCH)),build/doppler)
ifeq ($(PATCH_KIND_$(PATCH)),metal)
RELEASED_DB ?= $(RELEASED)/finish/doppler.odb
else
RELEASED_DB ?= $(firstword $(wildcard $(RELEASED)/eco/doppler.odb) $(RELEASED)/route/doppler.odb)
endif

ifneq ($(PATCH),)
ifeq ($(abspath $(BUILD)),$(abspath $(PATCH_BUILD)))
PATCH_SCRIPT = $(PATCH_DIR)/$(PATCH)/patch.tcl
PATCH_FILES = $(PATCH_SCRIPT)
ifeq ($(PATCH_KIND_$(PATCH)),metal)
METAL_FIX = 1
ECO_SCRIPT = $(PATCH_SCRIPT)
ECO_EXTRA = flow/metal_procs.tcl flow/metal_route.tcl flow/metal_load.tcl scripts/def_splice.py "=$(METAL_HELD_LAYERS) $(METAL_FREE_LAYERS)"
endif
ECO_FROM = $(BUILD)/released/doppler.odb
ECO_FROM_STAMP = $(BUILD)/released/inputs.sha256

$(BUILD)/released/inputs.sha256: FORCE
	@$(STAMP) $@ $(RELEASED_DB) $(basename $(RELEASED_DB)).def

$(BUILD)/released/doppler.odb: $(BUILD)/released/inputs.sha256
	cp $(basename $(RELEASED_DB)).def $(@D)/doppler.def
	cp $(RELEASED_DB) $@
endif
endif

# PATCHED SOURCES
# The released RTL, benches, model, cases and design descriptions are copied, and the patch
# folder's *.patch files, if any, are applied to the copy in name order. A patch stacked on
# another (PATCH_BELOW_name) has the lower patch's files applied first. The copy's model then writes
# its cases again, and the partition's and the column's design descriptions name the copied
# files, benches and cases. A column places the patched partition, so its description is the
# copy's ("flow/column.mk").
PATCH_SOURCE = $(PATCH_BUILD)/source
PATCH_COLUMN_DESIGN = $(PATCH_SOURCE)/designs/doppler_column.json
PATCH_BELOW_write_refused_flag = ro_write_error
PATCH_BELOW_port_defects = write_refused_flag
patch_stack = $(if $(PATCH_BELOW_$(1)),$(call patch_stack,$(PATCH_BELOW_$(1)))) $(1)
PATCH_STACK = $(strip $(call patch_stack,$(PATCH)))
PATCH_DIFFS = $(foreach patch,$(PATCH_STACK),$(sort $(wildcard $(PATCH_DIR)/$(patch)/*.patch)))
PATCH_SOURCE_DIRS = rtl tb model tests designs
PATCH_RTL = $(addprefix $(PATCH_SOURCE)/,$(RTL_FILES))

.PHONY: eco-patch eco-source eco-synth eco-equivalence eco-equivalence-fails eco-bench eco-function

$(PATCH_SOURCE)/inputs.sha256: FORCE
	@$(STAMP) $@ eco/patch.mk $(PATCH_DIFFS) $(shell find $(PATCH_SOURCE_DIRS) -type f -not -path '*/__pycache__/*' | sort)

$(PATCH_SOURCE)/designs/$(DESIGN).json: $(PATCH_SOURCE)/inputs.sha256
	rm -rf $(PATCH_SOURCE)/copy && mkdir -p $(PATCH_SOURCE)/copy
	cp -r $(PATCH_SOURCE_DIRS) $(PATCH_SOURCE)/copy/
	find $(PATCH_SOURCE)/copy -name __pycache__ -prune -exec rm -rf {} +
	for diff in $(PATCH_DIFFS); do patch -p1 -s --no-backup-if-mismatch -d $(PATCH_SOURCE)/copy < $$diff || exit 1; done
	python3 $(PATCH_SOURCE)/copy/model/make_cases.py > $(PATCH_SOURCE)/cases.log 2>&1 || { cat $(PATCH_SOURCE)/cases.log; exit 1; }
	python3 $(PATCH_SOURCE)/copy/model/make_cases.py --check >> $(PATCH_SOURCE)/cases.log 2>&1 || { cat $(PATCH_SOURCE)/cases.log; exit 1; }
	cd $(PATCH_SOURCE) && rm -rf $(PATCH_SOURCE_DIRS) copy/build && mv copy/* . && rmdir copy
	python3 -c 'import json, sys; \
		prefix = sys.argv[1] + "/"; \
		move = lambda paths: [prefix + path for path in paths]; \
		designs = [(path, json.load(open(path))) for path in sys.argv[2:]]; \
		[design.update(files=move(design["files"]), inc=move(design.get("inc", []))) for path, design in designs]; \
		[[design["bench"].__setitem__(key, move(design["bench"][key])) for key in ("files", "inc", "data") \
			if key in design["bench"]] for path, design in designs]; \
		[design["bench"].update(plusargs=[run + " +cases=" + prefix + "tests/cases" for run in design["bench"]["plusargs"]]) \
			for path, design in designs]; \
		[json.dump(design, open(path, "w"), indent=2) for path, design in designs]' \
		$(PATCH_SOURCE) $@ $(PATCH_COLUMN_DESIGN)

eco-source: $(PATCH_SOURCE)/designs/$(DESIGN).json

# PATCHED NETLIST
# Synthesis of the patched RTL, in the patch build. Sign-off compares the patched layout with
# it, and it is never committed.
eco-synth: eco-source
	$(MAKE) --no-print-directory BUILD=$(PATCH_BUILD) RTL_FILES="$(PATCH_RTL)" synth

# The patched layout's netlist against the patched RTL, and against the function before the
# patch, where the proof must fail at the port that the patch changes. A fix made of spare
# cells lists them (spares.txt), and its used flops take the names of the registers that they
# hold in a copy of the netlist, so that the proof pairs them.
PATCH_SPARES = $(wildcard $(PATCH_DIR)/$(PATCH)/spares.txt)
PATCH_NETLIST = $(if $(PATCH_SPARES),$(PATCH_BUILD)/equivalence-netlist.v,$(PATCH_BUILD)/finish/doppler.v)
BEFORE_STAGES = $(if $(BEFORE_SOURCE),build/doppler-eco/$(PATCH_BELOW_$(PATCH))/synth/stages,$(RELEASED)/synth/stages)
FAILS_AT_ro_write_error = apb_pslverr
FAILS_AT_write_refused_flag = apb_prdata[5]

$(PATCH_BUILD)/equivalence-netlist.v: $(PATCH_BUILD)/finish/doppler.v $(PATCH_SPARES)
	python3 scripts/netlist_rename.py $< $@ $(PATCH_SPARES)

eco-equivalence: eco-synth $(PATCH_NETLIST)
	THREADS=$(THREADS) $(EQUIV_RUN) $(PATCH_BUILD)/equivalence $(PATCH_NETLIST) \
		$(PATCH_BUILD)/synth/stages $(PATCH_RTL) > $(PATCH_BUILD)/equivalence.log 2>&1 \
		|| { tail -20 $(PATCH_BUILD)/equivalence.log; exit 1; }
	@tail -1 $(PATCH_BUILD)/equivalence.log

eco-equivalence-fails: eco-synth $(PATCH_NETLIST) $(BEFORE_SOURCE_TARGET)
	@if THREADS=$(THREADS) $(EQUIV_RUN) $(PATCH_BUILD)/equivalence-released $(PATCH_NETLIST) \
		$(BEFORE_STAGES) $(BEFORE_RTL) > $(PATCH_BUILD)/equivalence-released.log 2>&1; then \
		echo "FAIL the patched layout proved equal to the function before the patch"; exit 1; fi
	@grep -qF '$(FAILS_AT_$(PATCH))' $(PATCH_BUILD)/equivalence-released.log \
		|| { echo "FAIL the proof failed, but not at $(FAILS_AT_$(PATCH))"; tail -3 $(PATCH_BUILD)/equivalence-released.log; exit 1; }
	@tail -2 $(PATCH_BUILD)/equivalence-released.log
	@echo "PASS the patched layout differs from the function before the patch at $(FAILS_AT_$(PATCH))"

# Bench, coverage and mutants of the patched copy, or its bench alone
eco-bench: eco-source
	signoff run signoff/doppler_eco.toml -D patch=$(PATCH) -j $(CI_JOBS) --only bench --out build/signoff-eco-bench/$(PATCH)

eco-function: eco-source
	signoff run signoff/doppler_eco.toml -D patch=$(PATCH) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff-eco-function/$(PATCH)

# The patched bench and cases on the function before the patch: the released RTL, or for a
# stacked patch the patched copy of the patch below it. Each run listed for the patch holds
# tests that it added, and passes here only if it fails with the line given for it.
PATCH_BENCH_FAILS = $(PATCH_BUILD)/bench-fails
BEFORE_SOURCE = $(if $(PATCH_BELOW_$(PATCH)),build/doppler-eco/$(PATCH_BELOW_$(PATCH))/source)
BEFORE_RTL = $(if $(BEFORE_SOURCE),$(addprefix $(BEFORE_SOURCE)/,$(RTL_FILES)),$(RTL_FILES))
BEFORE_SOURCE_TARGET = $(if $(BEFORE_SOURCE),$(BEFORE_SOURCE)/designs/$(DESIGN).json)

ifneq ($(BEFORE_SOURCE),)
$(BEFORE_SOURCE)/designs/$(DESIGN).json: FORCE
	@$(MAKE) --no-print-directory PATCH=$(PATCH_BELOW_$(PATCH)) PATCH_BUILD=build/doppler-eco/$(PATCH_BELOW_$(PATCH)) eco-source
endif
BENCH_FAILS_ro_write_error = \
	'registers|+test=registers|APB write of 0x000 ended with pslverr 0, expected 1' \
	'clusters|+test=clusters|APB write of 0x02c ended with pslverr 0, expected 1' \
	'resets|+test=resets +seed=5|APB write of 0x02c ended with pslverr 0, expected 1' \
	'reset_apb|+test=reset_apb +seed=7|3 pclk edges after rst_n rose: the write ended with pslverr 0, not 1'
BENCH_FAILS_write_refused_flag = \
	'registers|+test=registers|APB read of 0x014 (stimulus record 1059) gave 00000000, expected 00000020 under mask ffffffff' \
	'clusters|+test=clusters|APB read of 0x014 (stimulus record 1540) gave 00000000, expected 00000020 under mask ffffffff' \
	'resets|+test=resets +seed=5|APB read of 0x014 (stimulus record 1049) gave 00000000, expected 00000020 under mask ffffffff' \
	'resets_test_mode|+test=resets +seed=9 +test_mode|STATUS reads WRITE_REFUSED 0, expected 1 after the refused write of 0x020' \
	'reset_apb|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after a write to unlisted 0xf04' \
	'reset_apb_kept|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after a STATUS write of 0xffffffdf' \
	'reset_apb_read_only|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after a write to read-only 0x0a8' \
	'reset_apb_presetn_late|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after presetn 2.059 ns after the setup edge of a write to 0x038' \
	'reset_apb_presetn_alone|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after presetn alone rising 2.758 ns after a pclk edge with WRITE_REFUSED 1 and a write to 0x064 in the first pclk cycle after it' \
	'reset_apb_read_first|+test=reset_apb +seed=7|STATUS reads WRITE_REFUSED 0, expected 1 after rst_n rising 2.704 ns after a pclk edge with WRITE_REFUSED 1 and a write to 0x034 in the first pclk cycle after it, then a refused write to 0x068'

BENCH_FAILS_port_defects = \
	'slot|+test=slot|track 0 has no beat in the sweep of the strobe of slot 12' \
	'slot_numbering|+test=slot|slots numbered 0 to 9, 0, 1, 2: TRACK_LIVE reads 00000001 after the strobe of slot 0, expected 00000000' \
	'reset_apb|+test=reset_apb +seed=7|s_axis took 3 beats while rst_n was low, the last at rising clk edge 3 after the fall' \
	$(BENCH_LANES_port_defects)

.PHONY: eco-bench-fails
eco-bench-fails: eco-source $(BEFORE_SOURCE_TARGET)
	@test -n "$(BENCH_FAILS_$(PATCH))" || { echo "FAIL no bench runs are listed for $(PATCH)"; exit 1; }
	@mkdir -p $(PATCH_BENCH_FAILS)
	@printf '%s\n' $(BENCH_FAILS_$(PATCH)) | while IFS='|' read -r name plusargs line; do \
		log=$(PATCH_BENCH_FAILS)/$$name.log; \
		$(SIM_RTL_RUN) doppler_tb tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v \
			tests/models/fakeram7_64x28.v $(BEFORE_RTL) $(PATCH_SOURCE)/tb/doppler_tb.sv \
			$$plusargs +cases=$(PATCH_SOURCE)/tests/cases > $$log 2>&1; \
		grep -q '^BENCH FAIL' $$log || { echo "FAIL $$name: the run did not fail on the released RTL, see $$log"; exit 1; }; \
		caught=$$(grep -F -m1 -- "$$line" $$log) || { echo "FAIL $$name: no line '$$line' in $$log"; exit 1; }; \
		echo "PASS $$name: caught, $$caught"; \
	done

# The runs listed in BENCH_LANES_NAME at another LANES, which the bench cannot set on the
# macro. Copies of the patched top and of the top before the patch are made with that default
# in the patch build, and the bench is told it with +lanes. Each run must pass on the patched
# copy and fail with its line on the function before the patch.
BENCH_LANES ?= 3
BENCH_LANES_port_defects = \
	'slot_history|+test=slot_history|track 0 has no beat in the sweep of the strobe of slot 12' \
	'slot_history_track_1|+test=slot_history|track 1 has no beat in the sweep of the strobe of slot 12' \
	'slot_aging|+test=slot_aging|slots numbered 0 to 9, 0, 1, 2: TRACK_LIVE reads 00000001 after the strobe of slot 0, expected 00000000' \
	'slot_latest|+test=slot_aging|TRACK_LIVE reads 00000003 after a cluster at tap 18 in slot 0, expected 00000001' \
	'reset_stream|+test=reset_stream|s_axis took 3 beats while rst_n was low, the last at rising clk edge 3 after the fall'
PATCH_LANES = $(PATCH_BUILD)/lanes-$(BENCH_LANES)
BEFORE_TOP = $(filter %/doppler.sv,$(BEFORE_RTL))

.PHONY: eco-bench-lanes
eco-bench-lanes: eco-source $(BEFORE_SOURCE_TARGET)
	@test -n "$(BENCH_LANES_$(PATCH))" || { echo "FAIL no runs at another LANES are listed for $(PATCH)"; exit 1; }
	@mkdir -p $(PATCH_LANES)/after $(PATCH_LANES)/before
	@sed 's/parameter int LANES = [0-9]*/parameter int LANES = $(BENCH_LANES)/' $(PATCH_SOURCE)/rtl/doppler.sv > $(PATCH_LANES)/after/doppler.sv
	@sed 's/parameter int LANES = [0-9]*/parameter int LANES = $(BENCH_LANES)/' $(BEFORE_TOP) > $(PATCH_LANES)/before/doppler.sv
	@for side in after before; do grep -q 'parameter int LANES = $(BENCH_LANES)$$' $(PATCH_LANES)/$$side/doppler.sv \
		|| { echo "FAIL the copy of the top $$side the patch has no LANES default to change"; exit 1; }; done
	@printf '%s\n' $(BENCH_LANES_$(PATCH)) | while IFS='|' read -r name plusargs line; do \
		log=$(PATCH_LANES)/$$name.log; \
		$(SIM_RTL_RUN) doppler_tb tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v \
			tests/models/fakeram7_64x28.v $(patsubst $(PATCH_SOURCE)/rtl/doppler.sv,$(PATCH_LANES)/after/doppler.sv,$(PATCH_RTL)) \
			$(PATCH_SOURCE)/tb/doppler_tb.sv $$plusargs +lanes=$(BENCH_LANES) +cases=$(PATCH_SOURCE)/tests/cases > $$log 2>&1; \
		tail -1 $$log | grep -q '^BENCH PASS' || { echo "FAIL $$name: the run did not pass on the patched copy at LANES $(BENCH_LANES), see $$log"; exit 1; }; \
		before=$(PATCH_LANES)/$$name-before.log; \
		$(SIM_RTL_RUN) doppler_tb tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v \
			tests/models/fakeram7_64x28.v $(patsubst $(BEFORE_TOP),$(PATCH_LANES)/before/doppler.sv,$(BEFORE_RTL)) \
			$(PATCH_SOURCE)/tb/doppler_tb.sv $$plusargs +lanes=$(BENCH_LANES) +cases=$(PATCH_SOURCE)/tests/cases > $$before 2>&1; \
		grep -q '^BENCH FAIL' $$before || { echo "FAIL $$name: the run did not fail before the patch at LANES $(BENCH_LANES), see $$before"; exit 1; }; \
		caught=$$(grep -F -m1 -- "$$line" $$before) || { echo "FAIL $$name: no line '$$line' in $$before"; exit 1; }; \
		echo "PASS $$name at LANES $(BENCH_LANES): passes on the patch, and before it $$caught"; \
	done

# The patched column bench and cases on the released RTL, the column's top included, in the
# same form: each run listed for the patch passes here only if it fails with the line given.
COLUMN_BENCH_FAILS_ro_write_error = \
	'registers|+test=registers +seed=2|u_carrier_0: APB write of 0x000 ended with pslverr 0, expected 1' \
	'clusters|+test=clusters +seed=4 +one_copy|u_carrier_4: APB write of 0x02c ended with pslverr 0, expected 1' \
	'resets|+test=resets +seed=6 +test_mode +one_copy|u_carrier_6: APB write of 0x02c ended with pslverr 0, expected 1'
COLUMN_BENCH_FAILS_write_refused_flag = \
	'registers|+test=registers +seed=2|u_carrier_0: APB read of 0x014 (stimulus record 951) gave 0000001f, expected 0000003f under mask ffffffff' \
	'clusters|+test=clusters +seed=4 +one_copy|u_carrier_4: APB read of 0x014 (stimulus record 1540) gave 00000000, expected 00000020 under mask ffffffff' \
	'resets|+test=resets +seed=6 +test_mode +one_copy|u_carrier_6: APB read of 0x014 (stimulus record 1049) gave 00000000, expected 00000020 under mask ffffffff' \
	'column|+test=column +seed=9|u_carrier_1: STATUS reads 00000000 after an unlisted write in the odd copies and a read in the even ones, expected 00000020' \
	'column_kept|+test=column +seed=9|u_carrier_3: STATUS reads 00000000 after STATUS writes of 0x20 to copies 1 and 5 and of 0x1f to copies 3 and 7, expected 00000020' \
	'column_blocks|+test=column +seed=9|u_carrier_7, STATUS after short blocks: 0x014 reads 00000002, expected 00000022'
BEFORE_COLUMN_DESIGN = $(if $(BEFORE_SOURCE),$(BEFORE_SOURCE)/designs/doppler_column.json,designs/doppler_column.json)
RELEASED_COLUMN_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BEFORE_COLUMN_DESIGN))

.PHONY: eco-column-bench-fails
eco-column-bench-fails: eco-source $(BEFORE_SOURCE_TARGET)
	@test -n "$(COLUMN_BENCH_FAILS_$(PATCH))" || { echo "FAIL no column bench runs are listed for $(PATCH)"; exit 1; }
	@mkdir -p $(PATCH_BENCH_FAILS)
	@printf '%s\n' $(COLUMN_BENCH_FAILS_$(PATCH)) | while IFS='|' read -r name plusargs line; do \
		log=$(PATCH_BENCH_FAILS)/column-$$name.log; \
		$(SIM_RTL_RUN) doppler_column_tb tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v \
			tests/models/fakeram7_64x28.v $(RELEASED_COLUMN_RTL) $(PATCH_SOURCE)/tb/doppler_column_tb.sv \
			$$plusargs +cases=$(PATCH_SOURCE)/tests/cases > $$log 2>&1; \
		grep -q '^BENCH FAIL' $$log || { echo "FAIL column $$name: the run did not fail on the released RTL, see $$log"; exit 1; }; \
		caught=$$(grep -F -m1 -- "$$line" $$log) || { echo "FAIL column $$name: no line '$$line' in $$log"; exit 1; }; \
		echo "PASS column $$name: caught, $$caught"; \
	done

# Picture of the patched area, with the added cells in red and the cells named in
# PICTURE_MARKED in blue, over PICTURE_WINDOW (um)
PICTURE_WINDOW_ro_write_error = 84 52.5 91 57.5
PICTURE_MARKED_ro_write_error = u_reg_file.response_error*

.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/patch_picture.py -rd gds=$(PATCH_BUILD)/finish/doppler.gds \
		-rd design=$(PATCH_BUILD)/finish/doppler.def -rd added="$(PATCH)_*" -rd marked='$(PICTURE_MARKED_$(PATCH))' \
		-rd window="$(PICTURE_WINDOW_$(PATCH))" -rd out=$(PATCH_BUILD)/patch.png

eco-patch:
	@test -n "$(PATCH)" || { echo "eco-patch: name the patch with PATCH=NAME"; exit 1; }
	@test -f $(PATCH_DIR)/$(PATCH)/patch.tcl || { echo "eco-patch: no $(PATCH_DIR)/$(PATCH)/patch.tcl"; exit 1; }
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory BUILD=$(PATCH_BUILD) finish gds views
