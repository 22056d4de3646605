# Honeyberry-KNN scorer: build, checks and sign-off.
# Tool commands and the synthesis and equivalence targets are in tools/tools.mk,
# the layout stages in flow/flow.mk.

PYTHON ?= python3
BUILD  := build

# LAYOUT selects the layout that sign-off and the own checks judge:
#   eco     release 1.2, the metal-only FLAGGED fix on the base layers of release 1.1 (build/eco)
#   base    release 1.1, the layout that the flow builds from rtl/ (build/pnr), on which the fix is made
#   respin  a full layout of the release 1.2 RTL (build/respin), a base-layer respin and not a release
LAYOUT ?= eco

# The fix of release 1.2, and its sources: copies of rtl/ and tb/ with its patches applied
ECO_FIX       := eco/flagged
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_DESIGN    := $(ECO_FIX)/design.json
ECO_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

ifeq ($(LAYOUT),eco)
  FINAL_DIR      := build/eco
  SIGNOFF_CONFIG := signoff/knn_scorer_eco.toml
  SPARE_CHANGES   = --changes eco/flagged/change_list.csv
  RESET_X_RTL     = $(ECO_RTL_FILES)
else ifeq ($(LAYOUT),base)
  SIGNOFF_CONFIG := signoff/knn_scorer.toml
  VIEWS_DIR      := build/views_base
else ifeq ($(LAYOUT),respin)
  SYNTH_DIR      := build/respin/synth
  PNR_DIR        := build/respin/pnr
  EQ_DIR         := build/respin/eq
  RTL_FILES       = $(ECO_RTL_FILES)
else
  $(error LAYOUT is eco, base or respin, not $(LAYOUT))
endif

.PHONY: all model cases bench signoff own-checks signoff-function signoff-early ci clean
all: synth

include tools/tools.mk
-include flow/flow.mk
include flow/handoff_reports.mk
include flow/metal_eco.mk

# MODEL AND CASES

model:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# SIGN-OFF

# The whole sign-off, from a layout rebuilt as far as its inputs changed, then the project's own checks of what the
# sign-off command does not measure. Both run to the end; either failing fails the target.
# Each own check is followed by its test on damaged inputs, which must fail it.
OWN_CHECKS := check-floorplan check-layout check-layout-timing check-scan check-reset-x check-spares views \
  check-floorplan-damaged check-place-damaged check-layout-damaged check-scan-damaged check-reset-x-damaged \
  check-spares-damaged check-views-damaged check-reports-damaged $(if $(filter eco,$(LAYOUT)),eq-eco eq-eco-synth check-eco-lef)

signoff: $(SIGNOFF_INPUTS)
	@test -n "$(SIGNOFF_CONFIG)" || { echo "the respin layout is not a release and has no sign-off"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench, coverage and mutants on the RTL, and the constraints and taps on the placed layout
signoff-function: $(if $(filter eco,$(LAYOUT)),$(ECO_SRC)/stamp)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

signoff-early: $(PNR_DIR)/4_place.odb
	signoff run signoff/knn_scorer.toml --early $(PNR_DIR)/4_place.def -j 8 --out $(BUILD)/signoff_early

# CONTINUOUS INTEGRATION

# Each step runs even when one before it failed, and the last line counts them.
CI_STEPS := model signoff-function place check-place-damaged eq-layout signoff-early check-floorplan \
  check-floorplan-damaged check-spares-placed

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
