# Continuous integration and the project's own floorplan check

CI_DIR := build/ci

# Checks of the sources at every landing
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# The mutant check's equivalence proof on the whole design once grew past the machine's 47 GB and stalled it, so
# each source run is capped at 16 GB. The two source runs go side by side, so their proofs hold at most 32 GB
# together and leave 15 GB to the flow.
SIGNOFF_MEMORY_KB := 16000000

# Cores of the source runs, which share the machine with the flow. The top's run is the longer one.
SIGNOFF_SLICE_JOBS := 4
SIGNOFF_TOP_JOBS := 6

# The top's early check runs last and alone, with a core for each of its six sessions of mode and corner
EARLY_TOP_JOBS := 6

# The flow's ci-flow target leaves the slice placed, and top-synth the top's netlist
TOP_SYNTH_TARGET ?= top-synth

CI_STEPS := cases signoff-slice signoff-top slice-gpl flow early-slice floorplan-slice floorplan-faults early-top

# Every step runs, whatever the one before it gave, and the summary counts them. A step without a verdict fails.
# The source runs of both levels and the flow go side by side. Once the slice is placed, its checks and the top's
# early check, which first places the slice and synthesizes the top, go side by side too. Only that last chain
# builds stages past slice-gpl, so no two steps build the same stage at once.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.verdict; \
	ci_start=$$(date +%s); \
	run_steps() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; \
	    fi; \
	    echo $$verdict > $(CI_DIR)/$$step.verdict; \
	    printf '%-17s %s %5d s  %s\n' $$step $$verdict $$(($$(date +%s) - start)) "$$(grep -v '^make' $(CI_DIR)/$$step.log | tail -n 1)"; \
	  done; \
	}; \
	run_steps cases signoff-slice & \
	run_steps signoff-top & \
	{ \
	  run_steps slice-gpl; \
	  run_steps flow & \
	  run_steps early-slice floorplan-slice floorplan-faults & \
	  run_steps early-top; \
	  wait; \
	} & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.verdict 2> /dev/null)" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci took $$(($$(date +%s) - ci_start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The slice through global placement, which every flow step reads
.PHONY: ci-slice-gpl
ci-slice-gpl: slice-gpl

# Reference model against the test pages
.PHONY: ci-cases
ci-cases:
	python3 tests/check_model.py

# Sign-off on the sources
.PHONY: ci-signoff-slice ci-signoff-top
ci-signoff-slice:
	ulimit -v $(SIGNOFF_MEMORY_KB); signoff run signoff/dpe_slice.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci_slice -j $(SIGNOFF_SLICE_JOBS)

ci-signoff-top:
	ulimit -v $(SIGNOFF_MEMORY_KB); signoff run signoff/dpe_top.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci_top -j $(SIGNOFF_TOP_JOBS)

# Constraints and taps before routing: the slice on its placed database, the top on its netlist
.PHONY: ci-early-slice ci-early-top
ci-early-slice:
	signoff run signoff/dpe_slice.toml --early build/dpe_slice/gpl.odb --out build/signoff_early_slice -j $(SIGNOFF_SLICE_JOBS)

ci-early-top: $(TOP_SYNTH_TARGET)
	signoff run signoff/dpe_top.toml --early build/dpe_top/synth.v -D slice_views=build/dpe_slice/views_placed \
	  --out build/signoff_early_top -j $(EARLY_TOP_JOBS)

# Floorplan and scan targets
.PHONY: ci-floorplan-slice ci-floorplan-faults check-floorplan-slice check-floorplan-top
ci-floorplan-slice: check-floorplan-slice
ci-floorplan-faults: check-floorplan-faults

check-floorplan-slice:
	LEVEL=dpe_slice openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=dpe_top openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on each damaged copy of the placed slice, for the reason given
FLOORPLAN_FAULTS := turn_bank:macro_orientation move_slice_pin:pin_side

.PHONY: check-floorplan-faults
check-floorplan-faults:
	@mkdir -p build/checks; \
	status=0; \
	for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; says="FAIL $${entry#*:}"; says=$${says//_/ }; \
	  if ! FAULT_IN=build/dpe_slice/gpl.odb FAULT_OUT=build/checks/$$fault.odb \
	       openroad -no_init -exit tests/faults/$$fault.tcl > build/checks/$$fault.build.log 2>&1; then \
	    echo "$$fault: not planted, see build/checks/$$fault.build.log"; status=1; \
	  elif LEVEL=dpe_slice PLACED=build/checks/$$fault.odb \
	       openroad -no_init -exit scripts/check_floorplan.tcl > build/checks/$$fault.log 2>&1; then \
	    echo "$$fault: the check passed a damaged database"; status=1; \
	  elif grep -q "^$$says" build/checks/$$fault.log; then \
	    echo "$$fault: caught, $$(grep -m 1 "^$$says" build/checks/$$fault.log)"; \
	  else \
	    echo "$$fault: the check failed, but not with '$$says'"; status=1; \
	  fi; \
	done; \
	exit $$status
