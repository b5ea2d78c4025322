# RELEASE 2.1 COLUMN
# doppler_column_write_refused places eight instances of release 2.1 with release 2.0's column
# flow and constraints, and the column description of the copy patched with both patches.

COLUMN_FIX_BUILD = build/doppler_column_write_refused
COLUMN_FIX_PARTITION = $(if $(filter command line,$(origin PARTITION_BUILD)),$(PARTITION_BUILD),$(FIX_BUILD))

COLUMN_FIX_MAKE = $(MAKE) --no-print-directory COLUMN_BUILD=$(COLUMN_FIX_BUILD) \
	PARTITION_BUILD=$(COLUMN_FIX_PARTITION) COLUMN_CONFIG=signoff/doppler_column_write_refused.toml \
	COLUMN_DESIGN=$(FIX_BUILD)/source/designs/doppler_column.json \
	FEED_BUILD=build/colfeed_write_refused COLUMN_SPINE_WIRE_LAYER=M6

.PHONY: column-write-refused flat-timing-write-refused flat-timing-write-refused-fails column-feed-rows-write-refused

# The instances' abstract and pin order must equal release 2.0's by checksum: the hand-off of
# release 2.1 compares both in its manifest, and the column is built only when it passes.
column-write-refused:
	@ls $(COLUMN_FIX_PARTITION)/views/doppler_ss.lib $(COLUMN_FIX_PARTITION)/views/doppler.lef > /dev/null
	$(if $(filter command line,$(origin PARTITION_BUILD)),,+$(MAKE) --no-print-directory handoff-2.1)
	+$(COLUMN_FIX_MAKE) column

flat-timing-write-refused:
	+$(COLUMN_FIX_MAKE) flat-timing

flat-timing-write-refused-fails:
	+$(COLUMN_FIX_MAKE) flat-timing-fails

column-feed-rows-write-refused:
	+$(COLUMN_FIX_MAKE) column-feed-rows
