# RELEASE 2.0 COLUMN
# doppler_column_spares places eight instances of release 2.0 with release 1.1's column
# constraints and the patched column description. Its hold session estimates the spines on
# M6, as the grade's column does.
COLUMN_SPARES_BUILD = build/doppler_column_spares
COLUMN_SPARES_PARTITION = $(if $(filter command line,$(origin PARTITION_BUILD)),$(PARTITION_BUILD),$(SPARES_BUILD))

COLUMN_SPARES_MAKE = $(MAKE) --no-print-directory COLUMN_BUILD=$(COLUMN_SPARES_BUILD) \
	PARTITION_BUILD=$(COLUMN_SPARES_PARTITION) COLUMN_CONFIG=signoff/doppler_column_spares.toml \
	FEED_BUILD=build/colfeed_spares COLUMN_SPINE_WIRE_LAYER=M6

.PHONY: column-spares flat-timing-spares flat-timing-spares-fails column-feed-rows-spares

# The instances' abstract and pin order must equal release 1.1's by checksum: the hand-off of
# release 2.0 compares both in its manifest, and the column is built only when it passes.
column-spares:
	@ls $(COLUMN_SPARES_PARTITION)/views/doppler_ss.lib $(COLUMN_SPARES_PARTITION)/views/doppler.lef > /dev/null
	$(if $(filter command line,$(origin PARTITION_BUILD)),,+$(MAKE) --no-print-directory handoff-2.0)
	+$(COLUMN_SPARES_MAKE) column

flat-timing-spares:
	+$(COLUMN_SPARES_MAKE) flat-timing

flat-timing-spares-fails:
	+$(COLUMN_SPARES_MAKE) flat-timing-fails

column-feed-rows-spares:
	+$(COLUMN_SPARES_MAKE) column-feed-rows
