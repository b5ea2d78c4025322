SIGNOFF_OUT = build/signoff
SIGNOFF_CHECKS = own-checks scan-shift reset-xcheck flat-timing

.PHONY: signoff

# SIGN-OFF OF BOTH LEVELS
# The column reads the partition's GDS, views and parasitics without depending on them, so
# the partition is built first. Every check and both sign-off runs go ahead when one fails,
# and the target fails at the end. The column's run wants the partition's to have passed,
# and each takes most of the machine, so they run one after the other.
signoff:
	$(MAKE) finish gds views
	$(MAKE) column
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run signoff/doppler.toml --out $(SIGNOFF_OUT)/doppler || status=1; \
	signoff run signoff/doppler_column.toml --out $(SIGNOFF_OUT)/doppler_column || status=1; \
	exit $$status
