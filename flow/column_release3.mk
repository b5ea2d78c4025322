# RELEASE 3.0 COLUMN
# doppler_column_release3 places eight instances of release 3.0 with release 2.0's column
# flow and constraints, and the column description of the copy patched with all three patches.
COLUMN_RELEASE3_BUILD = build/doppler_column_release3
COLUMN_RELEASE3_PARTITION = $(if $(filter command line,$(origin PARTITION_BUILD)),$(PARTITION_BUILD),$(RELEASE3_BUILD))

COLUMN_RELEASE3_MAKE = $(MAKE) --no-print-directory COLUMN_BUILD=$(COLUMN_RELEASE3_BUILD) \
	PARTITION_BUILD=$(COLUMN_RELEASE3_PARTITION) COLUMN_CONFIG=signoff/doppler_column_release3.toml \
	COLUMN_DESIGN=$(RELEASE3_SOURCE)/designs/doppler_column.json \
	FEED_BUILD=build/colfeed_release3 COLUMN_SPINE_WIRE_LAYER=M6

.PHONY: column-release3 flat-timing-release3 flat-timing-release3-fails column-feed-rows-release3

# The instances' abstract and pin order must equal release 1.0's by checksum: the hand-off of
# release 3.0 compares both in its manifest, and the column is built only when it passes.
column-release3:
	@ls $(COLUMN_RELEASE3_PARTITION)/views/doppler_ss.lib $(COLUMN_RELEASE3_PARTITION)/views/doppler.lef > /dev/null
	$(if $(filter command line,$(origin PARTITION_BUILD)),,+$(MAKE) --no-print-directory handoff-3.0)
	+$(COLUMN_RELEASE3_MAKE) column

flat-timing-release3:
	+$(COLUMN_RELEASE3_MAKE) flat-timing

flat-timing-release3-fails:
	+$(COLUMN_RELEASE3_MAKE) flat-timing-fails

column-feed-rows-release3:
	+$(COLUMN_RELEASE3_MAKE) column-feed-rows
