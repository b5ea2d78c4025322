# 1.2 GHZ GRADE COLUMN
# doppler_column_1200 places the grade's partition with clk at 833 ps. Its targets run the
# column's rules in a make of their own, with the grade's build, constraints, design
# description and sign-off configuration. A PARTITION_BUILD given on the command line, such
# as the patch build, stands in for the grade's partition until that is built.
COLUMN_1200_BUILD = build/doppler_column_1200
COLUMN_1200_PARTITION = $(if $(filter command line,$(origin PARTITION_BUILD)),$(PARTITION_BUILD),build/doppler-1200)
COLUMN_1200_SOURCE = build/doppler-eco/$(RELEASE_PATCH)/source
COLUMN_1200_DESIGN = $(COLUMN_1200_BUILD)/designs/doppler_column_1200.json
COLUMN_1200_PERIOD_NS = 0.833

# The period cut and the west stream budget raised for flat-timing-1200-fails, against 833
# and 375 ps
COLUMN_1200_MAKE = $(MAKE) --no-print-directory COLUMN_BUILD=$(COLUMN_1200_BUILD) \
	PARTITION_BUILD=$(COLUMN_1200_PARTITION) COLUMN_SDC_STEM=constraints/doppler_column_1200 \
	PARTITION_SDC_STEM=constraints/doppler_1200 COLUMN_CONFIG=signoff/doppler_column_1200.toml \
	COLUMN_DESIGN=$(COLUMN_1200_DESIGN) FLAT_CUT_PERIOD=625 FLAT_LATE_STREAM=450 FEED_BUILD=build/colfeed_1200 \
	COLUMN_SPINE_WIRE_LAYER=M6

.PHONY: column-1200 column-1200-design early-column-1200 flat-timing-1200 flat-timing-1200-fails \
	column-feed-rows-1200

# DESIGN DESCRIPTION
# The grade's function is release 1.1's, so its column's description is that of the patched
# copy ("make eco-source PATCH=ro_write_error"), which names the patched partition RTL and the
# patched column bench; only the clock's period and the constraints change here.
$(COLUMN_1200_DESIGN): $(RELEASE_COLUMN_DESIGN) flow/column_1200.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; \
		column = json.load(open(sys.argv[1])); patched = json.load(open(sys.argv[2]))["files"]; \
		period = float(sys.argv[4]); \
		missing = [path for path in patched if path not in column["files"]]; \
		missing and sys.exit("patched files not in the column: " + " ".join(missing)); \
		[clock.update(period_ns=period, target_ns=period) for clock in column["clocks"] if clock["port"] == "clk"]; \
		column["flow"]["sdc"] = ["constraints/doppler_column_1200_func.sdc"]; \
		json.dump(column, open(sys.argv[3], "w"), indent=2)' \
		$(RELEASE_COLUMN_DESIGN) $(COLUMN_1200_SOURCE)/designs/doppler.json $@ $(COLUMN_1200_PERIOD_NS)

column-1200-design: $(COLUMN_1200_DESIGN)

# LAYOUT AND CHECKS
# The partition's views must be there first: without them synthesis would take the instances
# as black boxes and redo the column's netlist before the floorplan stops on the missing
# abstract.
COLUMN_1200_VIEWS = $(COLUMN_1200_PARTITION)/views/doppler_ss.lib $(COLUMN_1200_PARTITION)/views/doppler.lef

column-1200: $(COLUMN_1200_DESIGN)
	@ls $(COLUMN_1200_VIEWS) > /dev/null
	+$(COLUMN_1200_MAKE) column

early-column-1200: $(COLUMN_1200_DESIGN)
	+$(COLUMN_1200_MAKE) early-column

flat-timing-1200: $(COLUMN_1200_DESIGN)
	+$(COLUMN_1200_MAKE) flat-timing

flat-timing-1200-fails: $(COLUMN_1200_DESIGN)
	+$(COLUMN_1200_MAKE) flat-timing-fails

column-feed-rows-1200:
	+$(COLUMN_1200_MAKE) column-feed-rows
