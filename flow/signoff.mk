SIGNOFF_OUT = build/signoff
SIGNOFF_LOGS = $(SIGNOFF_OUT)/checks
PATCH_MAKE = $(MAKE) --no-print-directory PATCH=$(RELEASE_PATCH)
PATCH_BUILD_MAKE = $(PATCH_MAKE) BUILD=$(PARTITION_BUILD) SIMCHECK_DIR=$(PARTITION_BUILD)/simchecks \
	RTL_FILES="$(addprefix $(PARTITION_BUILD)/source/,$(RTL_FILES))"

.PHONY: signoff signoff-checks

# OWN CHECKS
# Release 1.0's own checks, those of the patch build, the grade, the spare-cell build, release
# 3.0 and the four columns, each with its log under $(SIGNOFF_LOGS). Every check
# runs when another fails.
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	check() { \
		name=$$1; shift; \
		if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "PASS $$name"; \
		else echo "FAIL $$name, see $(SIGNOFF_LOGS)/$$name.log"; failed=1; fi; \
	}; \
	check own-checks $(MAKE) own-checks; \
	check equivalence-routed $(MAKE) equivalence-routed; \
	check scan-shift $(MAKE) scan-shift; \
	check reset-xcheck $(MAKE) reset-xcheck; \
	check handoff-1.0 $(MAKE) handoff-1.0; \
	check patch-own-checks $(PATCH_BUILD_MAKE) own-checks; \
	check patch-scan-shift $(PATCH_BUILD_MAKE) scan-shift; \
	check patch-reset-xcheck $(PATCH_BUILD_MAKE) reset-xcheck; \
	check patch-equivalence $(PATCH_MAKE) eco-equivalence; \
	check patch-equivalence-fails $(PATCH_MAKE) eco-equivalence-fails; \
	check patch-bench-fails $(PATCH_MAKE) eco-bench-fails; \
	check patch-column-bench-fails $(PATCH_MAKE) eco-column-bench-fails; \
	check handoff-1.1 $(MAKE) handoff-1.1; \
	check grade-checks $(MAKE) grade-checks; \
	check grade-equivalence $(MAKE) grade-equivalence; \
	check handoff-1.2 $(MAKE) handoff-1.2; \
	check spares-checks $(MAKE) spares-checks; \
	check spares-equivalence $(MAKE) spares-equivalence; \
	check spares-floorplan-check $(MAKE) spares-floorplan-check; \
	check spares-floorplan-check-fails $(MAKE) spares-floorplan-check-fails; \
	check spares-clock-check-fails $(MAKE) spares-clock-check-fails; \
	check spare-report $(MAKE) spare-report; \
	check spare-report-fails $(MAKE) spare-report-fails; \
	check spares-liberty $(MAKE) spares-liberty; \
	check spares-liberty-fails $(MAKE) spares-liberty-fails; \
	check handoff-2.0 $(MAKE) handoff-2.0; \
	check release3-checks $(MAKE) release3-checks; \
	check release3-equivalence $(MAKE) release3-equivalence; \
	check release3-equivalence-fails $(MAKE) release3-equivalence-fails; \
	check release3-bench-fails $(MAKE) release3-bench-fails; \
	check release3-lanes $(MAKE) release3-lanes; \
	check write-refused-bench-fails $(MAKE) eco-bench-fails PATCH=$(FIX_PATCH); \
	check write-refused-column-bench-fails $(MAKE) eco-column-bench-fails PATCH=$(FIX_PATCH); \
	check handoff $(MAKE) handoff; \
	check flat-timing $(MAKE) flat-timing; \
	check column-feed-rows $(MAKE) column-feed-rows; \
	check flat-timing-1200 $(MAKE) flat-timing-1200; \
	check column-feed-rows-1200 $(MAKE) column-feed-rows-1200; \
	check flat-timing-spares $(MAKE) flat-timing-spares; \
	check column-feed-rows-spares $(MAKE) column-feed-rows-spares; \
	check flat-timing-release3 $(MAKE) flat-timing-release3; \
	check column-feed-rows-release3 $(MAKE) column-feed-rows-release3; \
	exit $$failed

# SIGN-OFF OF EVERY RELEASE
# Release 1.0 is built first, then the patch on its routed database (release 1.1), the grade
# (release 1.2) and the spare-cell build (release 2.0) on the patch's, the new layout of
# release 3.0, and each column on its partition: a column
# reads the partition's GDS, views and parasitics without depending on them. A column's
# sign-off also needs its partition's sign-off report to say PASS (its levels check, at the
# end of the run), so release 1.1's partition, which the first column places, is signed off
# first and alone. Then two lanes run side by side. One runs the four columns' sign-off, one
# at a time, since two columns side by side with a partition run went out of memory in the
# release run of 1.2. The other runs the other four partitions' sign-off, each before the
# column that places it, and then the own checks. The cores are shared out between the lanes, which also
# bounds the simulations that each runs at once: a column and a partition run side by side
# with the own checks and other simulations beside them filled the machine's 47 GB in run
# 022. SIGNOFF_RECORD adds
# --record to the runs of releases 1.2, 2.0 and 3.0 and to the columns. The target fails at
# the end when any step failed.
SIGNOFF_RECORD ?=
COLUMN_SIGNOFF_CORES ?= 8
PARTITION_SIGNOFF_CORES ?= 6

signoff:
	$(MAKE) finish gds views
	$(PATCH_MAKE) eco-patch
	$(MAKE) grade
	$(MAKE) spares
	$(MAKE) release3
	$(MAKE) column
	$(MAKE) column-1200
	$(MAKE) column-spares
	$(MAKE) column-release3
	@status=0; \
	signoff run signoff/doppler_eco.toml -D patch=$(RELEASE_PATCH) --out $(SIGNOFF_OUT)/doppler-eco || status=1; \
	( lane=0; jobs="-j $(PARTITION_SIGNOFF_CORES)"; \
	  signoff run signoff/doppler_1200.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_1200 || lane=1; \
	  signoff run signoff/doppler_spares.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_spares || lane=1; \
	  signoff run signoff/doppler_release3.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_release3 || lane=1; \
	  signoff run signoff/doppler.toml $$jobs --out $(SIGNOFF_OUT)/doppler || lane=1; \
	  $(MAKE) --no-print-directory signoff-checks || lane=1; \
	  exit $$lane ) & partitions=$$!; \
	jobs="-j $(COLUMN_SIGNOFF_CORES)"; \
	signoff run signoff/doppler_column.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_column || status=1; \
	signoff run signoff/doppler_column_1200.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_column_1200 || status=1; \
	signoff run signoff/doppler_column_spares.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_column_spares || status=1; \
	signoff run signoff/doppler_column_release3.toml $$jobs $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/doppler_column_release3 || status=1; \
	wait $$partitions || status=1; \
	exit $$status
