# TOOLS

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
THREADS := 4

# Commands for the layout stages and the testbench, so that the Makefile and flow/ name no tool
PNR_RUN      = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS   := tools/pnr_hooks.tcl
SIM_RUN      = $(SIM) sim --threads $(THREADS)
SIM_VERILATE = $(SIM) verilate

# DESIGN

LANES ?= 8
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(if $(wildcard design.json),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))

FUNC_SDC ?= constraints/knn_scorer_func.sdc
STAMP    := scripts/content_stamp.sh

.PHONY: synth eq eq-layout eq-eco eq-eco-synth FORCE
FORCE:

# SYNTHESIS

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/knn_scorer.v
SYNTH_LOG     := $(SYNTH_DIR)/knn_scorer.log

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ "lanes $(LANES) $(shell $(SYNTH) --version)" tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)

# A constraint that synthesis can't run is only a warning there (SDC-002), so the log is searched for it.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 20 $(SYNTH_LOG); rm -f $@; exit 1; }
	@if grep -n "SDC-002" $(SYNTH_LOG); then rm -f $@; exit 1; fi
	@grep "FLOW-040" $(SYNTH_LOG)
	@cat $(SYNTH_DIR)/knn_scorer.units.txt $(SYNTH_DIR)/knn_scorer.slack.txt

# EQUIVALENCE

# Only exit 0 of the equivalence checker is a pass; 2 (no answer) fails like 1.
EQ_DIR ?= build/eq

eq: $(EQ_DIR)/synth/pass

$(EQ_DIR)/synth/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ "lanes $(LANES) $(shell $(SYNTH) --version) $(shell $(EQUIV) --version)" \
	  tools/equiv.sh $(SYNTH_NETLIST) $(RTL_FILES)

$(EQ_DIR)/synth/pass: $(EQ_DIR)/synth/inputs.stamp
	rm -f $@
	tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR)/synth $(LANES) $(RTL_FILES) \
	  > $(EQ_DIR)/synth/run.log 2>&1 \
	  || { tail -n 5 $(EQ_DIR)/synth/run.log; exit 1; }
	@grep "Verdict" $(EQ_DIR)/synth/run.log
	touch $@

# The layout's netlist, with scan flops and stitched chains, against the same RTL
PLACED_NETLIST ?= $(or $(PNR_DIR),build/pnr)/4_place.v

eq-layout: $(EQ_DIR)/layout/pass

$(EQ_DIR)/layout/inputs.stamp: $(SYNTH_NETLIST) $(PLACED_NETLIST) FORCE
	@$(STAMP) $@ "lanes $(LANES) $(shell $(SYNTH) --version) $(shell $(EQUIV) --version)" \
	  tools/equiv.sh $(PLACED_NETLIST) $(RTL_FILES)

$(EQ_DIR)/layout/pass: $(EQ_DIR)/layout/inputs.stamp
	rm -f $@
	tools/equiv.sh $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR)/layout $(LANES) $(RTL_FILES) \
	  > $(EQ_DIR)/layout/run.log 2>&1 \
	  || { tail -n 5 $(EQ_DIR)/layout/run.log; exit 1; }
	@grep "Verdict" $(EQ_DIR)/layout/run.log
	touch $@

# SIMULATION CHECKS

include tools/sim_checks.mk

# The netlist of the metal-only ECO against the RTL of release 1.2. It derives from the base synthesis, whose
# stages guide the search. The run is made before the routing of the fix and its exit code kept; only exit 0 makes
# the pass file, which the own checks of release 1.2 ask for.
eq-eco: $(EQ_DIR)/eco/pass

$(EQ_DIR)/eco/inputs.stamp: $(ECO_DIR)/1_edit.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ "lanes $(LANES) $(shell $(SYNTH) --version) $(shell $(EQUIV) --version)" \
	  tools/equiv.sh $(ECO_DIR)/1_edit.v $(ECO_RTL_FILES)

$(EQ_DIR)/eco/exit_code: $(EQ_DIR)/eco/inputs.stamp
	rm -f $@ $(EQ_DIR)/eco/pass
	tools/equiv.sh $(ECO_DIR)/1_edit.v $(SYNTH_DIR)/stages $(EQ_DIR)/eco $(LANES) $(ECO_RTL_FILES) \
	  > $(EQ_DIR)/eco/run.log 2>&1; echo $$? > $@
	@grep "Verdict" $(EQ_DIR)/eco/run.log || tail -n 5 $(EQ_DIR)/eco/run.log

$(EQ_DIR)/eco/pass: $(EQ_DIR)/eco/exit_code
	@test "$$(cat $<)" = 0 || { echo "FAIL equivalence of the ECO netlist: exit $$(cat $<)"; \
	  grep "Verdict" $(EQ_DIR)/eco/run.log; exit 1; }
	touch $@

# The release 1.2 synthesis against its RTL, with the stages of that synthesis
eq-eco-synth:
	@$(MAKE) --no-print-directory eq SYNTH_DIR=$(ECO_DIR)/synth EQ_DIR=$(ECO_DIR)/eq_synth RTL_FILES="$(ECO_RTL_FILES)"

# Sequential proofs of mutants that the benches leave alive: each patch of tests/mutants/ against rtl/ (a run of
# about an hour each, not part of the sign-off or the test command).
EQ_MUTANTS := $(basename $(notdir $(wildcard tests/mutants/*.patch)))

.PHONY: eq-mutants $(addprefix eq-mutant-,$(EQ_MUTANTS))
eq-mutants: $(addprefix eq-mutant-,$(EQ_MUTANTS))

$(addprefix eq-mutant-,$(EQ_MUTANTS)): eq-mutant-%:
	@mkdir -p build/eq_mutants
	tools/eq_mutant.sh tests/mutants/$*.patch build/eq_mutants/$* $(LANES) $(FUNC_SDC) $(RTL_FILES) \
	  > build/eq_mutants/$*.log 2>&1; status=$$?; cat build/eq_mutants/$*.log; exit $$status
