# Full sign-off: both levels to GDS with their hand-off views, signoff at both levels, and the project's own checks

SIGNOFF_DIR := build/signoff
# The slice's sign-off runs beside the top's flow (tree stage onward), so it takes half the machine; the top's
# runs alone after its views.
SIGNOFF_SLICE_JOBS := 4
SIGNOFF_TOP_JOBS := 8
# The mutant proof takes what it is given, so each run is capped below the machine's 47 GB
SIGNOFF_FULL_KB := 24000000

OWN_CHECKS := check-floorplan-slice check-floorplan-top check-floorplan-faults check-scan-slice check-scan-top \
  check-scan-faults check-reset check-reset-faults check-flat-timing check-layout-slice check-layout-top \
  check-measure-faults

.PHONY: views signoff signoff-slice signoff-top own-checks
views: slice-views top-views

# Every step runs, whatever the one before it gave, and the summary counts them. A sign-off step passes only on
# SIGNOFF PASS: an open item (SIGNOFF OPEN, exit 0) counts as not passed. The slice's sign-off starts
# once its views are built, beside the top's flow; the top's sign-off and the own checks follow the top's views.
signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/summary; \
	step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_DIR)/$$1.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  if [ $$verdict = PASS ] && grep -q '^SIGNOFF ' $(SIGNOFF_DIR)/$$1.log \
	    && ! grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$$1.log; then verdict=OPEN; fi; \
	  printf '%-22s %s %5d s  %s\n' $$1 $$verdict $$(($$(date +%s) - start)) \
	    "$$(grep -v '^make' $(SIGNOFF_DIR)/$$1.log | tail -n 1)" >> $(SIGNOFF_DIR)/summary; \
	}; \
	$(MAKE) --no-print-directory slice-views || exit 1; \
	step signoff-slice & \
	$(MAKE) --no-print-directory top-views; views=$$?; \
	wait; \
	if [ $$views -ne 0 ]; then cat $(SIGNOFF_DIR)/summary; echo "top-views failed"; exit 1; fi; \
	for name in signoff-top $(OWN_CHECKS); do step $$name; done; \
	cat $(SIGNOFF_DIR)/summary; \
	passed=$$(awk '$$2 == "PASS"' $(SIGNOFF_DIR)/summary | wc -l); \
	failed=$$(awk '$$2 != "PASS"' $(SIGNOFF_DIR)/summary | wc -l); \
	echo "$$passed passed, $$failed failed or open"; \
	test $$failed -eq 0 && test $$passed -eq $(words signoff-slice signoff-top $(OWN_CHECKS))

signoff-slice: slice-views
	ulimit -v $(SIGNOFF_FULL_KB); signoff run signoff/dpe_slice.toml --out $(SIGNOFF_DIR)/dpe_slice -j $(SIGNOFF_SLICE_JOBS)

signoff-top: top-views
	ulimit -v $(SIGNOFF_FULL_KB); signoff run signoff/dpe_top.toml --out $(SIGNOFF_DIR)/dpe_top -j $(SIGNOFF_TOP_JOBS)

own-checks:
	@status=0; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
