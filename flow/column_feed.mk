FEED_BUILD ?= build/colfeed
FEED_CORES ?= 11-14
FEED_THREADS ?= 4
# Sources at the SS supply, as for the finish stage's bumps
FEED_VOLTS = 0.63
FEED_REQUIRED_ROWS = 2
FEED_INPUTS = $(FEED_BUILD)/input
FEED_ENV = BUILD_DIR=$(abspath $(COLUMN_BUILD)) PARTITION_DIR=$(abspath $(PARTITION_BUILD)) THREADS=$(THREADS) \
	COLUMN_SDC=$(abspath $(COLUMN_SDC)) PARTITION_POWER_MW=$(PARTITION_POWER_MW) FEED_VOLTS=$(FEED_VOLTS) \
	DESIGN_DB=$(abspath $(FEED_INPUTS))/doppler_column.odb DESIGN_SPEF=$(abspath $(FEED_INPUTS))/doppler_column.spef
FEED_RUN = taskset -c $(FEED_CORES) $(PNR_RUN)

.PHONY: column-feed-inputs column-feed-rows column-feed-fails

column-feed-inputs column-feed-rows column-feed-fails: THREADS = $(FEED_THREADS)

# INPUTS
# The column's finished layout is copied, never made from here, so that every feed of one run
# sees the same layout while the column's own build goes on.
column-feed-inputs:
	@mkdir -p $(FEED_INPUTS)
	cp $(addprefix $(COLUMN_BUILD)/finish/doppler_column.,odb def spef) $(FEED_INPUTS)/
	@cd $(FEED_INPUTS) && sha256sum doppler_column.odb doppler_column.def doppler_column.spef | tee inputs.sha256

# FEED ROWS
# One row of feed points on every full-height M9 strap of each instance, the two rows of the
# column notes' estimate (the "required" lines), three rows, which the chip must provide, and
# the bump array of the sign-off configuration, which equals them, in one session. The two
# rows and the array must hold the drop limit. The single row is the bound, and it and the
# three rows are reported on NOTE lines.
column-feed-rows: column-feed-inputs
	@mkdir -p $(FEED_BUILD)/feeds $(FEED_BUILD)/drop
	python3 flow/column/feed_rows.py $(FEED_INPUTS)/doppler_column.def 1 $(FEED_VOLTS) $(FEED_BUILD)/feeds/row
	python3 flow/column/feed_rows.py $(FEED_INPUTS)/doppler_column.def $(FEED_REQUIRED_ROWS) $(FEED_VOLTS) \
		$(FEED_BUILD)/feeds/required
	python3 flow/column/feed_rows.py $(FEED_INPUTS)/doppler_column.def 3 $(FEED_VOLTS) $(FEED_BUILD)/feeds/dense
	python3 flow/column/bumps.py $(COLUMN_CONFIG) $(FEED_INPUTS)/doppler_column.def $(FEED_VOLTS) $(FEED_BUILD)/feeds/array
	$(FEED_ENV) RESULTS=$(abspath $(FEED_BUILD))/drop JUDGED="required array" FEEDS="row $(abspath $(FEED_BUILD))/feeds/row \
		required $(abspath $(FEED_BUILD))/feeds/required dense $(abspath $(FEED_BUILD))/feeds/dense \
		array $(abspath $(FEED_BUILD))/feeds/array" \
		$(FEED_RUN) flow/column/feed_drop.tcl > $(FEED_BUILD)/drop/log.txt 2>&1 \
		|| { cat $(FEED_BUILD)/drop/drop.rpt; tail -5 $(FEED_BUILD)/drop/log.txt; exit 1; }
	@cat $(FEED_BUILD)/drop/drop.rpt
	@test "$$(grep -cE '^(PASS|FAIL|NOTE) (row|required|dense|array) (VDD|VSS) drop ' $(FEED_BUILD)/drop/drop.rpt)" = 8 \
		|| { echo "FAIL feed report: not every feed and net was read"; exit 1; }
	@tail -1 $(FEED_BUILD)/drop/drop.rpt | grep -qx 'END 8 items' || { echo "FAIL feed report cut short"; exit 1; }

# A single row, judged as the required feed, must fail on the drop limit.
column-feed-fails: column-feed-rows
	@mkdir -p $(FEED_BUILD)/fails
	@if $(FEED_ENV) RESULTS=$(abspath $(FEED_BUILD))/fails JUDGED=row FEEDS="row $(abspath $(FEED_BUILD))/feeds/row" \
		$(FEED_RUN) flow/column/feed_drop.tcl > $(FEED_BUILD)/fails/log.txt 2>&1; then \
		echo "FAIL the drop check passed a single feed row"; exit 1; fi
	@grep -E '^FAIL row (VDD|VSS) drop [0-9.]+ %' $(FEED_BUILD)/fails/drop.rpt \
		|| { echo "FAIL the drop check failed, but not on the drop: see $(FEED_BUILD)/fails/log.txt"; exit 1; }
	@echo "PASS the drop check catches a single feed row"
