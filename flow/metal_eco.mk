# METAL-ONLY ECO

# Release 1.2 is the FLAGGED fix in metal and vias on the base layers of release 1.1, which the flow builds from
# release 1.1's sources into $(PNR_DIR). Its RTL is $(ECO_RTL_FILES), that of releases 1.2 to 3.2, and its bench
# that of tb/.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_TOP_LAYER := M4
ECO_ENV        = RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOKS=$(PNR_HOOKS) \
                 ECO_DIR=$(ECO_DIR) ECO_TOP_LAYER=$(ECO_TOP_LAYER)

.PHONY: eco-synth eco-change-list eco pin-list

# Sign-off of the fix also reads the synthesis of the release 1.2 RTL.
ifeq ($(LAYOUT),eco)
SIGNOFF_INPUTS += eco-synth
endif

eco: $(ECO_DIR)/final.gds

# The pin list of release 1.2, which the fast grade keeps. The committed list is made by this target.
pin-list: $(ECO_DIR)/final.def
	$(PYTHON) scripts/pin_list.py --def $< --out flow/pins_release_1_2.csv

# The synthesis of the release 1.2 RTL, against which sign-off proves the changed netlist
eco-synth:
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# CHANGE LIST

# The committed change list is generated from the base layout. The edit stage makes it again and stops if it
# differs from the committed one.
ECO_CHANGE_LIST := $(PYTHON) $(ECO_FIX)/change_list.py --routed $(PNR_DIR)/final.def --spares $(PNR_DIR)/spare_cells.csv \
                   --top-layer $(ECO_TOP_LAYER)

eco-change-list: $(PNR_DIR)/final.odb
	$(ECO_CHANGE_LIST) --out $(ECO_FIX)/change_list.csv

# STAGES

# Edit: the base layout's digest is checked, the change list applied to the netlist, and the touched nets' wires
# removed where they lose a pin. Route: the touched nets are routed with every other wire held, and spliced into
# the edited DEF. Finish: database, netlist, parasitics, the flow's timing reports and the GDS.
$(ECO_DIR)/1_edit.stamp: $(PNR_DIR)/final.odb FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ "$(PNR_VERSION)" $(PNR_DIR)/final.def $(ECO_FIX)/change_list.csv $(ECO_FIX)/base_final_def.sha256 \
	  $(ECO_FIX)/change_list.py $(FLOW_COMMON) flow/metal_eco_edit.tcl

$(ECO_DIR)/1_edit.odb: $(ECO_DIR)/1_edit.stamp
	$(ECO_CHANGE_LIST) --out $(ECO_DIR)/change_list.csv
	@cmp -s $(ECO_DIR)/change_list.csv $(ECO_FIX)/change_list.csv \
	  || { echo "FAIL the committed change list differs from the one made from the base layout"; exit 1; }
	$(ECO_ENV) DB_IN=$(PNR_DIR)/final.odb ECO_BASE_DEF=$(PNR_DIR)/final.def ECO_BASE_DIGEST=$(ECO_FIX)/base_final_def.sha256 \
	  ECO_CHANGES=$(ECO_FIX)/change_list.csv $(PNR_RUN) flow/metal_eco_edit.tcl > $(ECO_DIR)/1_edit.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/1_edit.log; exit 1; }
	@grep "^ECO" $(ECO_DIR)/1_edit.log

$(ECO_DIR)/1_edit.v $(ECO_DIR)/1_edit.def $(ECO_DIR)/touched_nets.txt: $(ECO_DIR)/1_edit.odb

# No wire is drawn before the equivalence check of the changed netlist with the RTL of release 1.2 has run. Its
# verdict is held by make eq-eco.
$(ECO_DIR)/2_route.stamp: $(ECO_DIR)/1_edit.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< design.json $(ECO_RTL_FILES) flow/settings.tcl flow/metal_eco_route.tcl \
	  scripts/metal_eco_splice.py

$(ECO_DIR)/final.def: $(ECO_DIR)/2_route.stamp $(EQ_DIR)/eco/exit_code | $(ECO_DIR)/1_edit.odb
	$(ECO_ENV) $(PNR_RUN) flow/metal_eco_route.tcl > $(ECO_DIR)/2_route.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/2_route.log; exit 1; }
	@grep "^ECO\|DRT-0199" $(ECO_DIR)/2_route.log | tail -n 3
	$(PYTHON) scripts/metal_eco_splice.py --edited $(ECO_DIR)/1_edit.def --routed $(ECO_DIR)/2_route_scratch.def \
	  --touched $(ECO_DIR)/touched_nets.txt --out $@.partial
	@cd $(@D) && cp final.def.partial final.def && sha256sum --quiet -c $(CURDIR)/$(ECO_FIX)/eco_final_def.sha256 \
	  || { echo "FAIL the fix's final DEF differs from release 1.2's (run 011)"; rm -f final.def; exit 1; }
	@rm -f $@.partial
	@echo "ECO: final DEF $$(cut -c1-16 $(ECO_FIX)/eco_final_def.sha256)..., as released"

# Parasitics by OpenROAD's extractor, which agrees with sign-off's timing where the router's own did not (run 011).
$(ECO_DIR)/final.spef: $(ECO_DIR)/final.def flow/extract.tcl flow/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.partial openroad -no_init -no_splash -exit flow/extract.tcl > $(ECO_DIR)/3_extract.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/3_extract.log; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def $(ECO_DIR)/final.spef flow/metal_eco_database.tcl flow/metal_eco_finish.tcl
	$(ECO_ENV) $(PNR_RUN) flow/metal_eco_database.tcl > $(ECO_DIR)/3_database.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/3_database.log; exit 1; }
	$(ECO_ENV) DB_IN=$@ $(PNR_RUN) flow/metal_eco_finish.tcl \
	  > $(ECO_DIR)/4_finish.log 2>&1 || { tail -n 20 $(ECO_DIR)/4_finish.log; rm -f $@; exit 1; }
	@grep "^Timing\|^Spread\|DRT-9903" $(ECO_DIR)/4_finish.log

# The finish times two corners and two modes, so it takes more threads.
$(ECO_DIR)/final.odb: THREADS = 8

$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.stream: $(PNR_DIR)/final.odb
	cp $(PNR_DIR)/final.stream $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/final.stream flow/gds.py
	$(KLAYOUT) -zz -rd stream=$(ECO_DIR)/final.stream -rd def_file=$(ECO_DIR)/final.def -rd gds=$(ECO_DIR)/final.partial.gds \
	  -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $(ECO_DIR)/final.partial.gds; exit 1; }
	@mv $(ECO_DIR)/final.partial.gds $@
	@grep "^GDS" $(ECO_DIR)/gds.log

# TIMING OF THE FIX

# The FLAGGED paths at SS and FF, and the worst ten setup paths at SS, on the ECO's parasitics, on the router's
# own extraction and, after a sign-off run, on sign-off's.
.PHONY: eco-timing

ECO_SIGNOFF_DIR := build/signoff/knn_scorer-eco

eco-timing: $(ECO_DIR)/final.odb scripts/eco_timing.tcl
	@for corner in SS FF; do \
	  LAYOUT_NETLIST=$(ECO_DIR)/final.v SDC_FILE=$(FUNC_SDC) CORNER=$$corner REPORT=$(ECO_DIR)/reports/eco_timing_$$corner.rpt \
	    SPEF_FILES="$(ECO_DIR)/final.spef $(ECO_DIR)/reports/router.spef $$(ls $(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef 2>/dev/null)" \
	    sta -no_init -no_splash -threads 2 -exit scripts/eco_timing.tcl > $(ECO_DIR)/reports/eco_timing_$$corner.log 2>&1 \
	    || { grep -v "^Warning" $(ECO_DIR)/reports/eco_timing_$$corner.log | tail -n 20; exit 1; }; \
	  grep "^ECO" $(ECO_DIR)/reports/eco_timing_$$corner.log; \
	done

# ABSTRACT

# A fix in metal and vias leaves the macro's outline, pins and blockages as they were, so its abstract must equal
# the one of the base layout, written by the same stage. The two list the pins in different orders, because the
# fix's database is read from its DEF, so the comparison takes each pin as a whole. It must fail on a copy with one
# pin shape moved.
.PHONY: check-eco-lef

ifeq ($(LAYOUT),eco)
build/views_base/knn_scorer.lef: $(PNR_DIR)/final.odb
	@$(MAKE) --no-print-directory LAYOUT=base build/views_base/knn_scorer.lef
endif

check-eco-lef: $(VIEWS_DIR)/knn_scorer.lef build/views_base/knn_scorer.lef scripts/compare_lef.py
	$(call compare_abstract,$(VIEWS_DIR)/knn_scorer.lef,build/views_base/knn_scorer.lef,$(ECO_DIR)/damaged.lef)
