SIGNOFF_OUT = build/signoff
SIGNOFF_CHECKS = own-checks scan-shift reset-xcheck flat-timing column-feed-rows handoff
SIGNOFF_LOGS = $(SIGNOFF_OUT)/checks

.PHONY: signoff

# SIGN-OFF OF BOTH LEVELS
# The column reads the partition's GDS, views and parasitics without depending on them, so
# the partition is built first. The project's own checks and the hand-off views run beside
# the partition's sign-off, each with its log under $(SIGNOFF_LOGS). The column's sign-off
# takes most of the machine and runs last, alone. Every check goes ahead when another fails,
# and the target fails at the end.
signoff:
	$(MAKE) finish gds views
	$(MAKE) column
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	( failed=0; \
	  for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check, see $(SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	  done; exit $$failed ) & checks=$$!; \
	signoff run signoff/doppler.toml --out $(SIGNOFF_OUT)/doppler || status=1; \
	wait $$checks || status=1; \
	signoff run signoff/doppler_column.toml --out $(SIGNOFF_OUT)/doppler_column || status=1; \
	exit $$status
