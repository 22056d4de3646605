# Honeyberry-KNN scorer: build, checks and sign-off.
# Tool commands and the synthesis and equivalence targets are in tools/tools.mk,
# the layout stages in flow/flow.mk.

PYTHON ?= python3
BUILD  := build

# LAYOUT selects the layout that sign-off and the project's checks judge:
#   fast    the fast grade on the standard die: rtl/ laid out for 833 ps on the outline and pins of release 1.2
#           (releases 2.0 and 2.1 with RTL_RELEASE=3.2)
#   eco     release 1.2, the metal-only FLAGGED fix on the base layers of release 1.1 (build/eco)
#   base    release 1.1, the base layers on which the fix is made (build/pnr)
#   compact the standard grade on the compact die: rtl/ at 941 ps on an outline 20% smaller than the standard
#           die (release 3.0 with RTL_RELEASE=3.2)
#   compact_fast  release 3.3, the default: rtl/ laid out for 833 ps on release 3.0's outline and pins, one die
#           of 13,457 um2 signed off at both grades (releases 3.1 and 3.2 with RTL_RELEASE=3.2)
#   respin  a full layout of rtl/ at 941 ps (build/respin), a base-layer respin and not a release
LAYOUT ?= compact_fast

# The RTL of rtl/ is release 3.3's, and the bench of tb/ release 1.2's with the power-up correction of release 2.1.
# Releases 1.2 to 3.2 have one RTL, rtl/ with eco/release_3_2/knn_regport.sv, the file that release 3.3 repairs.
# Release 1.1's sources, from which the base layers are built, are recovered from that RTL and tb/ by taking the
# bench's correction and then the fix's patches out, and checked against their committed digests.
ECO_FIX        := eco/flagged
BENCH_FIX      := eco/bench_power_up.patch
RELEASE_3_2    := eco/release_3_2
ECO_DIR        := build/eco
BASE_SRC       := build/base/src
BASE_DESIGN    := $(ECO_FIX)/base_design.json
BASE_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BASE_DESIGN)"))["files"]))')
ECO_RTL_FILES   = $(foreach file,$(DESIGN_FILES),$(or $(wildcard $(RELEASE_3_2)/$(notdir $(file))),$(file)))

# RTL_RELEASE=3.2 builds the layouts fast, compact and compact_fast from the RTL of releases 2.0 to 3.2, in
# build/release_3_2/, which rebuilds their released final DEFs.
RTL_RELEASE ?= 3.3

# A grade's own settings; a make of another layout started from the fast grade's must not inherit them.
GRADE_SETTINGS :=
GRADE_INPUTS   :=

ifeq ($(LAYOUT),fast)
  SYNTH_DIR      := build/fast/synth
  PNR_DIR        := build/fast/pnr
  FINAL_DIR      := build/fast/pnr
  EQ_DIR         := build/fast/eq
  SIM_DIR        := build/fast/sim
  VIEWS_DIR      := build/fast/views
  FUNC_SDC       := constraints/knn_scorer_fast_func.sdc
  GRADE_SETTINGS := flow/settings_fast.tcl
  GRADE_INPUTS   := $(GRADE_SETTINGS) flow/pins_release_1_2.csv
  SIGNOFF_CONFIG := signoff/knn_scorer_fast.toml
else ifeq ($(LAYOUT),eco)
  FINAL_DIR      := build/eco
  SIGNOFF_CONFIG := signoff/knn_scorer_eco.toml
  SPARE_CHANGES   = --changes eco/flagged/change_list.csv
  RTL_FILES       = $(BASE_RTL_FILES)
  RESET_X_RTL     = $(ECO_RTL_FILES)
else ifeq ($(LAYOUT),base)
  SIGNOFF_CONFIG := signoff/knn_scorer.toml
  VIEWS_DIR      := build/views_base
  RTL_FILES       = $(BASE_RTL_FILES)
else ifeq ($(LAYOUT),compact)
  SYNTH_DIR      := build/compact/synth
  PNR_DIR        := build/compact/pnr
  FINAL_DIR      := build/compact/pnr
  EQ_DIR         := build/compact/eq
  SIM_DIR        := build/compact/sim
  VIEWS_DIR      := build/compact/views
  GRADE_SETTINGS := flow/settings_compact.tcl
  GRADE_INPUTS   := $(GRADE_SETTINGS) flow/pins_release_1_2.csv
  SIGNOFF_CONFIG := signoff/knn_scorer_compact.toml
  LAYOUT_PICTURE := doc/layout_compact.png
else ifeq ($(LAYOUT),compact_fast)
  SYNTH_DIR      := build/compact_fast/synth
  PNR_DIR        := build/compact_fast/pnr
  FINAL_DIR      := build/compact_fast/pnr
  EQ_DIR         := build/compact_fast/eq
  SIM_DIR        := build/compact_fast/sim
  VIEWS_DIR      := build/compact_fast/views
  FUNC_SDC       := constraints/knn_scorer_fast_func.sdc
  GRADE_SETTINGS := flow/settings_compact.tcl
  GRADE_INPUTS   := $(GRADE_SETTINGS) flow/pins_release_1_2.csv
  SIGNOFF_CONFIG := signoff/knn_scorer_compact_fast.toml
  LAYOUT_PICTURE := doc/layout_compact_fast.png
else ifeq ($(LAYOUT),respin)
  SYNTH_DIR      := build/respin/synth
  PNR_DIR        := build/respin/pnr
  FINAL_DIR      := build/respin/pnr
  EQ_DIR         := build/respin/eq
else
  $(error LAYOUT is fast, eco, base, compact, compact_fast or respin, not $(LAYOUT))
endif
ifeq ($(RTL_RELEASE),3.2)
  ifeq ($(filter fast compact compact_fast,$(LAYOUT)),)
    $(error RTL_RELEASE=3.2 builds the layouts fast, compact and compact_fast, not $(LAYOUT))
  endif
  SYNTH_DIR      := build/release_3_2/$(LAYOUT)/synth
  PNR_DIR        := build/release_3_2/$(LAYOUT)/pnr
  FINAL_DIR      := build/release_3_2/$(LAYOUT)/pnr
  EQ_DIR         := build/release_3_2/$(LAYOUT)/eq
  SIM_DIR        := build/release_3_2/$(LAYOUT)/sim
  VIEWS_DIR      := build/release_3_2/$(LAYOUT)/views
  SIGNOFF_CONFIG :=
  RTL_FILES       = $(ECO_RTL_FILES)
else ifneq ($(RTL_RELEASE),3.3)
  $(error RTL_RELEASE is 3.3 (rtl/) or 3.2, not $(RTL_RELEASE))
endif
export GRADE_SETTINGS
EARLY_CONFIG := $(if $(filter fast compact compact_fast,$(LAYOUT)),$(SIGNOFF_CONFIG),signoff/knn_scorer.toml)

.PHONY: all base-sources model cases bench bench-starts mutant-benches mutant-benches-four-lanes signoff own-checks signoff-function signoff-early ci clean
all: synth

include tools/tools.mk
-include flow/flow.mk
include flow/handoff_reports.mk
include flow/metal_eco.mk

# SOURCES OF RELEASE 1.1

$(BASE_SRC)/stamp: $(wildcard $(RELEASE_3_2)/*.sv) $(BENCH_FIX) $(ECO_FIX)/rtl.patch $(ECO_FIX)/bench.patch $(ECO_FIX)/base_sources.sha256 \
  $(wildcard rtl/*.sv tb/*.sv)
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)
	cp -r rtl tb $(BASE_SRC)/
	cp $(RELEASE_3_2)/*.sv $(BASE_SRC)/rtl/
	patch -R -p1 -s -d $(BASE_SRC) < $(BENCH_FIX)
	patch -R -p1 -s -d $(BASE_SRC) < $(ECO_FIX)/bench.patch
	patch -R -p1 -s -d $(BASE_SRC) < $(ECO_FIX)/rtl.patch
	cd $(BASE_SRC) && sha256sum --quiet -c $(CURDIR)/$(ECO_FIX)/base_sources.sha256
	@test "$$(cd $(BASE_SRC) && ls rtl/*.sv tb/*.sv | wc -l)" = "$$(wc -l < $(ECO_FIX)/base_sources.sha256)" \
	  || { echo "FAIL the recovered sources hold files that the digest does not list"; exit 1; }
	@touch $@

base-sources: $(BASE_SRC)/stamp

ifneq ($(filter eco base,$(LAYOUT)),)
$(SYNTH_DIR)/inputs.stamp: $(BASE_SRC)/stamp
endif

# MODEL AND CASES

model:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# THE BENCH FROM POWER-UP STATES

# The bench on the RTL from all ones and from random power-up states, of which gate-level simulation at sign-off
# takes three: no output may be judged before its domain's reset has acted, and the design must act by the
# interface's edges from any state.
BENCH_DESIGN := $(if $(filter fast compact_fast,$(LAYOUT)),design_fast.json,design.json)
BENCH_STARTS ?= 64

bench-starts:
	scripts/bench_starts.sh $(BUILD)/bench_starts $(BENCH_DESIGN) $(BENCH_STARTS) workload

# DIRECTED BENCHES AGAINST THE LISTED MUTANTS

# Each patch of tests/mutants/ that names a bench is applied to a copy of rtl/ and must fail that bench, which
# must pass on rtl/. mutant-bench-NAME runs one patch.
mutant-benches:
	scripts/mutant_benches.sh $(BUILD)/mutant_benches $(BENCH_DESIGN)

mutant-bench-%:
	scripts/mutant_benches.sh $(BUILD)/mutant_bench/$* $(BENCH_DESIGN) $*

# The register-port reset bench at four lanes, on rtl/ and on the RTL of releases 1.2 to 3.2.
mutant-benches-four-lanes:
	BENCH_DEFINES=-DKNN_LANES_4 scripts/mutant_benches.sh $(BUILD)/mutant_benches_four_lanes $(BENCH_DESIGN) \
	  knn_regport_segment_write_at_reset

# SIGN-OFF

# The whole sign-off, from a layout rebuilt as far as its inputs changed, then the project's checks of what the
# sign-off command does not measure. Both run to the end; either failing fails the target.
# Each of the project's checks is followed by its test on damaged inputs, which must fail it.
OWN_CHECKS := check-floorplan check-layout check-layout-timing check-scan check-reset-x check-spares views \
  check-floorplan-damaged check-place-damaged check-layout-damaged check-scan-damaged check-reset-x-damaged \
  check-spares-damaged check-views-damaged check-reports-damaged $(if $(filter eco,$(LAYOUT)),eq-eco eq-eco-synth check-eco-lef) \
  $(if $(filter fast compact compact_fast,$(LAYOUT)),stage-timing) $(if $(filter fast,$(LAYOUT)),check-fast-lef) \
  $(if $(filter compact compact_fast,$(LAYOUT)),check-compact-lef) $(if $(filter compact_fast,$(LAYOUT)),check-compact-fast-lef)

signoff: $(SIGNOFF_INPUTS)
	@test -n "$(SIGNOFF_CONFIG)" || { echo "the respin layout and the layouts of RTL_RELEASE=3.2 have no sign-off configuration"; exit 1; }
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
	echo "project checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench, coverage and mutants on the RTL, and the constraints and taps on the placed layout
signoff-function: $(if $(filter base,$(LAYOUT)),$(BASE_SRC)/stamp)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

signoff-early: $(PNR_DIR)/4_place.odb
	signoff run $(EARLY_CONFIG) --early $(PNR_DIR)/4_place.def -j 8 --out $(BUILD)/signoff_early/$(LAYOUT)

# CONTINUOUS INTEGRATION

# Each step runs even when one before it failed, and the last line counts them. A step named target@layout makes the
# target for that layout.
CI_STEPS := model bench-starts mutant-benches mutant-benches-four-lanes signoff-function place check-place-damaged eq-layout signoff-early check-floorplan \
  check-floorplan-damaged check-spares-placed place@fast signoff-early@fast check-floorplan@fast \
  check-floorplan-damaged@fast check-spares-placed@fast place@compact signoff-early@compact check-floorplan@compact \
  check-floorplan-damaged@compact check-spares-placed@compact

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  target=$${step%@*}; layout=$(LAYOUT); \
	  case $$step in *@*) layout=$${step#*@};; esac; \
	  if $(MAKE) --no-print-directory $$target LAYOUT=$$layout; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
