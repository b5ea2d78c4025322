# RELEASE 2.1: METAL-ONLY FIX
# The patch write_refused_flag rewires release 2.0's spare cells on its final routed database
# (eco/patch.mk, flow/eco.mk), and its build then runs finish, GDS and views. The checks below
# compare it with release 2.0.
FIX_PATCH = write_refused_flag
FIX_BUILD = build/doppler-eco/$(FIX_PATCH)
FIX_SPARES = eco/$(FIX_PATCH)/spares.txt
FIX_FLOPS = $(shell awk '!/^\#/ && NF == 2 {print $$1}' $(FIX_SPARES))
FIX_RTL = $(addprefix $(FIX_BUILD)/source/,$(RTL_FILES))
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) RTL_FILES="$(FIX_RTL)" SIMCHECK_DIR=$(FIX_BUILD)/simchecks \
	PATCH=$(FIX_PATCH) SPARE_FLOPS=$(SPARE_GROUPS) USED_SPARES="$(FIX_FLOPS)"
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: fix fix-layers fix-layers-fails fix-spare-report fix-spare-report-fails fix-liberty fix-equivalence \
	fix-equivalence-fails fix-picture fix-checks

# LAYOUT
fix:
	$(MAKE) --no-print-directory PATCH=$(FIX_PATCH) eco-patch

# LAYERS
# Nets changed on each layer against release 2.0's final DEF, from the two DEFs. The held layers
# must show none, and no cell may differ. The bad input moves one M7 wire of the fixed DEF by a
# track.
FIX_LAYERS = python3 scripts/def_layers.py $(TECH_LEF)

fix-layers: $(FIX_BUILD)/finish/doppler.odb
	$(FIX_LAYERS) $(SPARES_BUILD)/finish/doppler.def $(FIX_BUILD)/finish/doppler.def $(METAL_HELD_LAYERS) \
		| tee $(FIX_BUILD)/layers.rpt; exit $${PIPESTATUS[0]}

fix-layers-fails: $(FIX_BUILD)/finish/doppler.odb
	@awk '!done && /^ *(\+ ROUTED|NEW) M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 80 " "); done = 1 } \
		{ print }' $(FIX_BUILD)/finish/doppler.def > $(FIX_BUILD)/layers_moved_m7.def
	@log=$(FIX_BUILD)/layers_moved_m7.log; \
	if $(FIX_LAYERS) $(SPARES_BUILD)/finish/doppler.def $(FIX_BUILD)/layers_moved_m7.def $(METAL_HELD_LAYERS) > $$log 2>&1; then \
		echo "FAIL the layer check passed with an M7 wire moved"; exit 1; fi; \
	grep -q '^FAIL M7: 1 nets differ' $$log || { echo "FAIL no line 'FAIL M7: 1 nets differ' in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 '^FAIL M7' $$log)"

# SPARE REPORT
# The report of release 2.1 lists the used spares, which must be the fix's list. Its bad input
# is the list without the flop.
fix-spare-report: $(FIX_BUILD)/finish/doppler.odb
	$(SPARE_REPORT) --used $(FIX_SPARES) $(FIX_BUILD)/finish/doppler.def $(FIX_BUILD)/spares.rpt $(SPARE_LEFS)

fix-spare-report-fails: $(FIX_BUILD)/finish/doppler.odb
	@grep -v '_sdfh' $(FIX_SPARES) > $(FIX_BUILD)/spares_without_flop.txt
	@log=$(FIX_BUILD)/spares_without_flop.log; \
	if $(SPARE_REPORT) --used $(FIX_BUILD)/spares_without_flop.txt $(FIX_BUILD)/finish/doppler.def \
		$(FIX_BUILD)/spares_without_flop.rpt $(SPARE_LEFS) > $$log 2>&1; then \
		echo "FAIL the spare report passed with the used flop left off the list"; exit 1; fi; \
	grep -q '^FAIL used: spare_reg_file_3_sdfh is used but not listed' $$log \
		|| { echo "FAIL no line 'FAIL used: ... is used but not listed' in $$log"; exit 1; }; \
	echo "PASS caught: $$(grep -m1 '^FAIL used: spare' $$log)"

# LIBERTY
# The block's arcs at SS, TT and FF against release 2.0's, within 10 ps.
FIX_LIBERTY = $(foreach corner,ss tt ff,$(SPARES_BUILD)/views/doppler_$(corner).lib $(FIX_BUILD)/views/doppler_$(corner).lib)

fix-liberty: $(FIX_BUILD)/views/doppler_ss.lib
	python3 scripts/compare_liberty.py $(FIX_LIBERTY) | tee $(FIX_BUILD)/liberty.rpt; exit $${PIPESTATUS[0]}

# EQUIVALENCE
# The fixed routed netlist against the patched RTL, and against release 2.0's function, where
# the proof must fail at apb_prdata[5].
fix-equivalence:
	$(MAKE) --no-print-directory PATCH=$(FIX_PATCH) eco-equivalence

fix-equivalence-fails:
	$(MAKE) --no-print-directory PATCH=$(FIX_PATCH) eco-equivalence-fails

# Picture of the fixed area: the used spares in red, the status flops and the read-data flop in
# blue, and the new nets drawn (runs/NNN-fix.png)
FIX_PICTURE_WINDOW = 68 42 108 60

fix-picture: $(FIX_BUILD)/finish/doppler.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/patch_picture.py -rd gds=$(FIX_BUILD)/finish/doppler.gds \
		-rd design=$(FIX_BUILD)/finish/doppler.def -rd added="$(shell awk '!/^\#/ {print $$1}' $(FIX_SPARES))" \
		-rd marked='u_reg_file.status?[0-4]?$$* u_reg_file.response_read_data?5?$$*' -rd nets='write_refused_*' \
		-rd window="$(FIX_PICTURE_WINDOW)" -rd out=$(FIX_BUILD)/fix.png

# OWN CHECKS
# The partition's own checks (clock tree at SS, TT and FF in both modes, cells and SLVT share,
# views against flat timing), scan shift through every chain and the four-state reset check,
# with the used spare flop on its chain and on the clock tree.
fix-checks:
	$(FIX_MAKE) own-checks scan-shift reset-xcheck
