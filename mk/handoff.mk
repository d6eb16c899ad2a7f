# Hand-off folders of both levels, from their final databases and views, and the check that reads them alone

HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MACROS_dpe_slice := fakeregfile_64x64
HANDOFF_MACROS_dpe_top := fakeram7_256x34 fakeram7_256x32
HANDOFF_BLOCKS_dpe_top := dpe_slice
HANDOFF_BLOCKS_dpe_slice :=
export HANDOFF_DIR HANDOFF_FROM HANDOFF_SIGNOFF HANDOFF_THREADS HANDOFF_MACROS_dpe_slice HANDOFF_MACROS_dpe_top \
  HANDOFF_BLOCKS_dpe_slice HANDOFF_BLOCKS_dpe_top

# The modes of a level, as sign-off defines them
handoff_modes = python3 -c 'import sys, tomllib; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))'

# The slice goes first, since the top's netlist reads its timing models.
# Run after the views of both levels (make views); this target rebuilds no stage of the flow.
.PHONY: handoff
handoff:
	bash scripts/handoff_build.sh dpe_slice
	bash scripts/handoff_build.sh dpe_top

# One sta session for each level, mode and corner
.PHONY: handoff-check
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/check; \
	sessions=0; failed=0; \
	for level in dpe_slice dpe_top; do \
	  modes=$$($(handoff_modes) signoff/$$level.toml) || modes=""; \
	  if [ -z "$$modes" ]; then \
	    echo "  signoff/$$level.toml gives no modes"; failed=$$((failed + 1)); continue; \
	  fi; \
	  for mode in $$modes; do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF_DIR)/check/$${level}_$${mode}_$$corner.log; \
	      sessions=$$((sessions + 1)); \
	      HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl < /dev/null > $$log 2>&1 \
	        || failed=$$((failed + 1)); \
	      grep -E '^(PASS|FAIL) ' $$log | sed 's/^/  /' \
	        || { echo "  handoff $$level $$mode $$corner gave no verdict, see $$log"; failed=$$((failed + 1)); }; \
	    done; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS handoff check: $$sessions sessions, logs in $(HANDOFF_DIR)/check"; \
	else \
	  echo "FAIL handoff check: $$failed of $$sessions sessions failed, logs in $(HANDOFF_DIR)/check"; exit 1; \
	fi

# The check must fail on a damaged copy of the slice's hand-off, for the reason given.
# Copies are hard links, and a file that a fault changes is replaced, never edited in place.
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/faults
HANDOFF_FAULTS := sourced_sdc missing_spef
plant_sourced_sdc = sdc=$(1)/dpe_slice/dpe_slice.func.sdc; rm $$sdc; \
  { echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/dpe_slice/dpe_slice.func.sdc; } > $$sdc
says_sourced_sdc := ^FAIL handoff dpe_slice func slow: .*SDC line 1 is not plain SDC \(command source\)
plant_missing_spef = rm $(1)/dpe_slice/dpe_slice_slow.spef
says_missing_spef := ^FAIL handoff dpe_slice func slow: .*could not run \(.*dpe_slice_slow\.spef is missing\)

.PHONY: handoff-check-faults
handoff-check-faults:
	@status=0; \
	for fault in $(HANDOFF_FAULTS); do \
	  copy=$(HANDOFF_FAULT_DIR)/$$fault; log=$(HANDOFF_FAULT_DIR)/$$fault.log; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -al $(HANDOFF_DIR)/dpe_slice $$copy/dpe_slice || { echo "$$fault: no hand-off to damage"; status=1; continue; }; \
	  case $$fault in \
	    sourced_sdc) $(call plant_sourced_sdc,$$copy); says='$(says_sourced_sdc)';; \
	    missing_spef) $(call plant_missing_spef,$$copy); says='$(says_missing_spef)';; \
	  esac; \
	  if HANDOFF_DIR=$$copy HANDOFF_LEVEL=dpe_slice HANDOFF_MODE=func HANDOFF_CORNER=slow \
	       sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl < /dev/null > $$log 2>&1; then \
	    echo "$$fault: the check passed a damaged hand-off"; status=1; \
	  elif grep -qE "$$says" $$log; then \
	    echo "$$fault: caught, $$(grep -m 1 -E "$$says" $$log)"; \
	  else \
	    echo "$$fault: the check failed, but not with '$$says'"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS handoff faults: every fault caught"; else echo "FAIL handoff faults"; fi; \
	exit $$status
