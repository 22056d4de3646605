# LAYOUT

PNR_DIR     ?= build/pnr
FINAL_DIR   ?= $(PNR_DIR)
PNR_NETLIST ?= $(SYNTH_NETLIST)
SHIFT_SDC   ?= constraints/knn_scorer_shift.sdc
PNR_HOOKS   ?= tools/pnr_hooks.tcl
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/extract.tcl $(PNR_HOOKS) $(GRADE_INPUTS)
LAYOUT_ENV   = RESULTS_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
               PNR_HOOKS=$(PNR_HOOKS)
PNR_VERSION  = $(shell $(PNR) --version)
KLAYOUT     ?= klayout

.PHONY: floorplan place cts route eco finish picture check-floorplan check-floorplan-damaged check-place-damaged check-layout \
  check-layout-timing check-layout-damaged check-spares check-spares-placed check-spares-damaged

floorplan: $(PNR_DIR)/3_scan_swap.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/7_eco.odb
finish: $(PNR_DIR)/final.gds
picture: $(PNR_DIR)/layout.png

# Sign-off reads the final DEF and GDS.
SIGNOFF_INPUTS += $(FINAL_DIR)/final.gds

# Each stage starts from the database of the one before and is redone when the content of its inputs changes.
# $(1) is the stage, $(2) its script and $(3) the stage that it starts from.
define run_stage
	@mkdir -p $(PNR_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(if $(3),DB_IN=$(PNR_DIR)/$(3).odb) $(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1): $$seconds s"; \
	echo "$(1) $$seconds" >> $(PNR_DIR)/run_times.txt
	@grep -h "^Floorplan: core\|^Floorplan: band\|^Scan\|^Timing\|^Spread\|^Clock tree\|^ECO" $(PNR_DIR)/$(1).log || true
endef

# FLOORPLAN, POWER GRID AND SCAN SWAP

$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $(PNR_NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_power_grid.stamp: $(PNR_DIR)/1_floorplan.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) flow/power_grid.tcl

$(PNR_DIR)/2_power_grid.odb: $(PNR_DIR)/2_power_grid.stamp | $(PNR_DIR)/1_floorplan.odb
	$(call run_stage,2_power_grid,flow/power_grid.tcl,1_floorplan)

$(PNR_DIR)/3_scan_swap.stamp: $(PNR_DIR)/2_power_grid.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) flow/scan_swap.tcl

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_scan_swap.stamp | $(PNR_DIR)/2_power_grid.odb
	$(call run_stage,3_scan_swap,flow/scan_swap.tcl,2_power_grid)

# PLACEMENT AND SCAN STITCH

$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_scan_swap.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
	  flow/revision_cells.tcl flow/scan_enable.tcl flow/reports.tcl flow/stage_slack.tcl flow/place_checks.tcl

# The timer only warns of a constraint that matches nothing, so the stage's log is searched for it.
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.stamp | $(PNR_DIR)/3_scan_swap.odb
	$(call run_stage,4_place,flow/place.tcl,3_scan_swap)
	@if grep -n "STA-0366\|STA-0471\|not found" $(PNR_DIR)/4_place.log; then rm -f $@; exit 1; fi

$(PNR_DIR)/4_place.def $(PNR_DIR)/4_place.v $(PNR_DIR)/scan_chains.csv: $(PNR_DIR)/4_place.odb

# CLOCK TREE, ROUTING, ECO AND FINISHING

# These stages time two corners and two modes, so they take more threads.
$(PNR_DIR)/5_cts.odb $(PNR_DIR)/6_route.odb $(PNR_DIR)/7_eco.odb $(PNR_DIR)/final.odb: THREADS = 8

$(PNR_DIR)/5_cts.stamp: $(PNR_DIR)/4_place.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) $(SHIFT_SDC) flow/cts.tcl flow/reports.tcl flow/stage_slack.tcl

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.stamp | $(PNR_DIR)/4_place.odb
	$(call run_stage,5_cts,flow/cts.tcl,4_place)

$(PNR_DIR)/6_route.stamp: $(PNR_DIR)/5_cts.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) $(SHIFT_SDC) flow/route.tcl flow/reports.tcl flow/stage_slack.tcl

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/6_route.stamp | $(PNR_DIR)/5_cts.odb
	$(call run_stage,6_route,flow/route.tcl,5_cts)

$(PNR_DIR)/7_eco.stamp: $(PNR_DIR)/6_route.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) $(SHIFT_SDC) flow/eco.tcl flow/reports.tcl flow/stage_slack.tcl

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.stamp | $(PNR_DIR)/6_route.odb
	$(call run_stage,7_eco,flow/eco.tcl,6_route)

$(PNR_DIR)/8_finish.stamp: $(PNR_DIR)/7_eco.stamp FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $< $(FLOW_COMMON) $(SHIFT_SDC) flow/finish.tcl flow/reports.tcl flow/stage_slack.tcl

$(PNR_DIR)/final.odb: $(PNR_DIR)/8_finish.stamp | $(PNR_DIR)/7_eco.odb
	$(call run_stage,8_finish,flow/finish.tcl,7_eco)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef $(PNR_DIR)/final.stream: $(PNR_DIR)/final.odb

# The merge takes each standard cell from the platform's GDS as an instance, by the platform's layer map.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -rd stream=$(PNR_DIR)/final.stream -rd def_file=$(PNR_DIR)/final.def -rd gds=$(PNR_DIR)/final.partial.gds \
	  -r flow/gds.py > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $(PNR_DIR)/final.partial.gds; exit 1; }
	@mv $(PNR_DIR)/final.partial.gds $@
	@grep "^GDS" $(PNR_DIR)/gds.log

# CHECKS AND PICTURE

# The checks read the grade's settings over the common ones, and hold the compact outline to its own targets.
CHECK_SETTINGS := --settings flow/settings.tcl $(if $(GRADE_SETTINGS),--settings $(GRADE_SETTINGS))
CHECK_OUTLINE  := $(if $(filter compact compact_fast,$(LAYOUT)),--outline compact --pin-list flow/pins_release_1_2.csv)

check-floorplan: $(PNR_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SETTINGS) $(CHECK_OUTLINE) --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/4_place.def

check-floorplan-damaged: $(PNR_DIR)/4_place.odb
	$(PYTHON) tests/check_floorplan_damaged.py $(CHECK_SETTINGS) $(CHECK_OUTLINE) --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/4_place.def

$(PNR_DIR)/layout.png: $(FINAL_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=$@ openroad -exit -no_splash \
	  flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# ABSTRACT AGAINST A RELEASED ONE

# $(1) is the abstract, $(2) the released one that it must equal pin by pin, and $(3) a damaged copy of $(1) with one
# pin shape moved by a site, which the comparison must fail.
define compare_abstract
	$(PYTHON) scripts/compare_lef.py $(1) $(2)
	@$(PYTHON) -c "import re; text = open('$(1)').read(); \
	  open('$(3)', 'w').write(re.sub(r'(RECT\s+)(\d+\.\d+)', \
	  lambda match: match.group(1) + '%.3f' % (float(match.group(2)) + 0.054), text, count=1))"
	@if $(PYTHON) scripts/compare_lef.py $(3) $(2) > /dev/null; then \
	  echo "FAIL the abstract comparison passes a copy with one pin shape moved by a site"; exit 1; \
	else echo "PASS the abstract comparison fails a copy with one pin shape moved by a site"; fi
endef

# The fast grade keeps the pins of release 1.2, whose abstract is made from the fix's layout.
.PHONY: check-fast-lef
ifeq ($(LAYOUT),fast)
build/views_eco/knn_scorer.lef:
	@$(MAKE) --no-print-directory LAYOUT=eco VIEWS_DIR=build/views_eco build/views_eco/knn_scorer.lef
endif

check-fast-lef: $(VIEWS_DIR)/knn_scorer.lef build/views_eco/knn_scorer.lef scripts/compare_lef.py
	$(call compare_abstract,$(VIEWS_DIR)/knn_scorer.lef,build/views_eco/knn_scorer.lef,$(FINAL_DIR)/damaged.lef)

# The compact die keeps release 1.2's pins, those of the east half moved with the east edge.
.PHONY: check-compact-lef
check-compact-lef: $(VIEWS_DIR)/knn_scorer.lef scripts/check_compact_pins.py
	$(PYTHON) scripts/check_compact_pins.py --lef $< --pins flow/pins_release_1_2.csv --reference-width 181.602 \
	  --height 92.88
	@$(PYTHON) -c "import re; text = open('$<').read(); \
	  open('$(FINAL_DIR)/damaged.lef', 'w').write(re.sub(r'(RECT\s+)(\d+\.\d+)', \
	  lambda match: match.group(1) + '%.3f' % (float(match.group(2)) + 0.054), text, count=1))"
	@if $(PYTHON) scripts/check_compact_pins.py --lef $(FINAL_DIR)/damaged.lef --pins flow/pins_release_1_2.csv \
	  --reference-width 181.602 --height 92.88 > /dev/null; then \
	  echo "FAIL the pin check passes a copy with one pin shape moved by a site"; exit 1; \
	else echo "PASS the pin check fails a copy with one pin shape moved by a site"; fi

# The compact die at the fast grade carries release 3.0's abstract pin for pin, so that a chip swaps one grade for
# the other without a change to its floorplan.
.PHONY: check-compact-fast-lef
ifeq ($(LAYOUT),compact_fast)
build/compact/views/knn_scorer.lef:
	@$(MAKE) --no-print-directory LAYOUT=compact build/compact/views/knn_scorer.lef
endif

check-compact-fast-lef: $(VIEWS_DIR)/knn_scorer.lef build/compact/views/knn_scorer.lef scripts/compare_lef.py
	$(call compare_abstract,$(VIEWS_DIR)/knn_scorer.lef,build/compact/views/knn_scorer.lef,$(FINAL_DIR)/damaged_compact.lef)

# STAGE TIMING

# The worst setup path of every pipeline stage, the SRAM paths, the crossings and the ports at SS, on the final
# netlist and its parasitics, against STAGE_SDC; and every cell's unit, by name or by the registers its output
# reaches. `make stage-timing LAYOUT=eco STAGE_SDC=constraints/knn_scorer_fast_func.sdc` times release 1.2 at 833 ps.
STAGE_SDC   ?= $(FUNC_SDC)
STAGE_NAME   = stages_$(basename $(notdir $(STAGE_SDC)))
STAGE_UNITS  = $(LAYOUT_CHECKS)/stages_$(basename $(notdir $(FUNC_SDC))).units.csv

.PHONY: stage-timing
stage-timing: $(FINAL_DIR)/final.odb scripts/stage_timing.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	LAYOUT_NETLIST=$(FINAL_DIR)/final.v LAYOUT_SPEF=$(FINAL_DIR)/final.spef SDC_FILE=$(STAGE_SDC) CORNER=SS \
	  REPORT_DIR=$(LAYOUT_CHECKS) REPORT_NAME=$(STAGE_NAME) sta -no_init -no_splash -threads 4 -exit scripts/stage_timing.tcl \
	  > $(LAYOUT_CHECKS)/$(STAGE_NAME).log 2>&1 || { grep -v "^Warning" $(LAYOUT_CHECKS)/$(STAGE_NAME).log | tail -n 20; exit 1; }
	@grep -v "^Warning" $(LAYOUT_CHECKS)/$(STAGE_NAME).log
	@cat $(LAYOUT_CHECKS)/$(STAGE_NAME).units.rpt

$(STAGE_UNITS):
	@$(MAKE) --no-print-directory stage-timing STAGE_SDC=$(FUNC_SDC)

# The worst ten setup endpoints at SS on the flow's parasitics, against sign-off's once a sign-off run has left them
WORST_SPEF = $(FINAL_DIR)/final.spef $(wildcard build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/SS.spef)

.PHONY: worst-paths
worst-paths: $(FINAL_DIR)/final.odb scripts/worst_paths.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	LAYOUT_NETLIST=$(FINAL_DIR)/final.v SPEF_FILES="$(WORST_SPEF)" SDC_FILE=$(FUNC_SDC) REPORT=$(LAYOUT_CHECKS)/worst_paths.rpt \
	  sta -no_init -no_splash -threads 2 -exit scripts/worst_paths.tcl > $(LAYOUT_CHECKS)/worst_paths.log 2>&1 \
	  || { grep -v "^Warning" $(LAYOUT_CHECKS)/worst_paths.log | tail -n 20; exit 1; }
	@cat $(LAYOUT_CHECKS)/worst_paths.rpt

# The README's picture of a die: the routed layout's cells coloured by unit, the SRAMs and the pins, without wiring.
# Cells without a unit by name take the unit that the stage timing gives them.
LAYOUT_PICTURE ?= doc/layout.png

$(LAYOUT_PICTURE): $(FINAL_DIR)/final.odb flow/picture.py $(STAGE_UNITS)
	$(KLAYOUT) -zz -rd stream=$(FINAL_DIR)/final.stream -rd def_file=$(FINAL_DIR)/final.def -rd png=$@ -rd pixels=800 \
	  $(if $(SPARE_CHANGES),-rd changes=$(lastword $(SPARE_CHANGES))) -rd units=$(STAGE_UNITS) \
	  -r flow/picture.py > $(PNR_DIR)/picture_doc.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture_doc.log; exit 1; }
	@grep "^Picture" $(PNR_DIR)/picture_doc.log

# ROUTED LAYOUT CHECKS

# Fanout, threshold-voltage mix and utilization from the DEF; clock skew and insertion delay at each corner, and the
# stage table at SS, by OpenSTA on the final netlist and its extracted parasitics.
LAYOUT_CHECKS  := $(FINAL_DIR)/checks
LAYOUT_CORNERS := SS TT FF
LAYOUT_TIMING   = LAYOUT_NETLIST=$(FINAL_DIR)/final.v LAYOUT_SPEF=$(FINAL_DIR)/final.spef SDC_FILE=$(FUNC_SDC) \
                  REPORT_DIR=$(LAYOUT_CHECKS)

check-layout: $(FINAL_DIR)/final.odb
	@mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/check_layout.py $(CHECK_SETTINGS) --routed $(FINAL_DIR)/final.def --fanout-report $(LAYOUT_CHECKS)/fanout.rpt
	$(PYTHON) scripts/vt_leakage.py --routed $(FINAL_DIR)/final.def \
	  --liberty "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*"

check-layout-timing: $(FINAL_DIR)/final.odb
	@mkdir -p $(LAYOUT_CHECKS)
	@failed=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  $(LAYOUT_TIMING) CORNER=$$corner sta -no_init -no_splash -exit scripts/layout_timing.tcl \
	    > $(LAYOUT_CHECKS)/timing_$$corner.log 2>&1 || failed=1; \
	  grep -h "^PASS\|^FAIL\|^Error" $(LAYOUT_CHECKS)/timing_$$corner.log || failed=1; \
	done; \
	exit $$failed

check-layout-damaged: $(FINAL_DIR)/final.odb
	$(PYTHON) tests/check_layout_damaged.py $(CHECK_SETTINGS) --routed $(FINAL_DIR)/final.def --netlist $(FINAL_DIR)/final.v \
	  --spef $(FINAL_DIR)/final.spef --sdc $(FUNC_SDC)

# Spare cells against their list and the settings, and the revision tie pairs beside their read data registers
check-spares: $(FINAL_DIR)/final.odb
	@mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/check_spares.py --routed $(FINAL_DIR)/final.def --spares $(PNR_DIR)/spare_cells.csv \
	  $(SPARE_CHANGES) --report $(LAYOUT_CHECKS)/spares.rpt

# The spares are FIRM from the placement on, so continuous integration holds the placed layout to the same check.
check-spares-placed: $(PNR_DIR)/4_place.odb
	$(PYTHON) scripts/check_spares.py --routed $(PNR_DIR)/4_place.def --spares $(PNR_DIR)/spare_cells.csv

check-spares-damaged: $(FINAL_DIR)/final.odb
	$(PYTHON) tests/check_spares_damaged.py --routed $(FINAL_DIR)/final.def --spares $(PNR_DIR)/spare_cells.csv \
	  $(SPARE_CHANGES)

# The placement checks must fail on a copy of the constraints with unconstrained outputs, on one that names a port
# that does not exist, on an overlapping macro and on a cell off its supply.
PLACE_DAMAGED := build/place_damaged

check-place-damaged: $(PNR_DIR)/4_place.odb
	@mkdir -p $(PLACE_DAMAGED)
	@grep -v "score_" $(FUNC_SDC) > $(PLACE_DAMAGED)/unconstrained.sdc
	@{ cat $(FUNC_SDC); echo "set_false_path -from [get_ports no_such_port]"; } > $(PLACE_DAMAGED)/unmatched.sdc
	@failed=0; \
	for damage in unconstrained unmatched macro supply; do \
	  sdc=$(FUNC_SDC); kind=$$damage; \
	  case $$damage in unconstrained|unmatched) sdc=$(PLACE_DAMAGED)/$$damage.sdc; kind=constraints;; esac; \
	  log=$(PLACE_DAMAGED)/$$damage.log; \
	  $(LAYOUT_ENV) SDC_FILE=$$sdc DB_IN=$(PNR_DIR)/4_place.odb DAMAGE=$$kind $(PNR_RUN) tests/place_damaged.tcl \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q "STA-0366\|STA-0471\|not found" $$log; then \
	    echo "PASS $$damage is caught: $$(grep -h -m1 "^FAIL\|STA-0366\|placement checks" $$log)"; \
	  else \
	    echo "FAIL $$damage is not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# HAND-OFF VIEWS

# Each timing model, one a mode and corner, is written from the final database in a session of its own, and each
# mode's integrator constraints in one more, the functional one with the abstract. The netlist, parasitics and GDS
# are copies of the layout's own.
VIEWS_DIR      ?= build/views
VIEWS_RUN      := $(VIEWS_DIR)/run
VIEW_CORNERS   := SS TT FF
VIEW_FUNC_SDC  := $(VIEWS_RUN)/knn_scorer_func_model.sdc
VIEW_SHIFT_SDC := $(VIEWS_RUN)/knn_scorer_shift_model.sdc
VIEW_INPUTS    := $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.spef flow/views.tcl $(FLOW_COMMON)
VIEW_ENV        = $(LAYOUT_ENV) DB_IN=$(FINAL_DIR)/final.odb SPEF_FILE=$(FINAL_DIR)/final.spef VIEWS_DIR=$(VIEWS_DIR)
FUNC_MODELS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/knn_scorer_$(corner).lib)
SHIFT_MODELS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/knn_scorer_shift_$(corner).lib)
VIEW_FILES     := $(FUNC_MODELS) $(SHIFT_MODELS) \
                  $(addprefix $(VIEWS_DIR)/knn_scorer,.lef .sdc _shift.sdc .v .spef .gds)

.PHONY: views check-views-damaged

# The per-stage slack, flop fanout and margin reports join the views (flow/handoff_reports.mk).
views: $(VIEW_FILES) views-reports
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --routed $(FINAL_DIR)/final.def

# $(1) is the mode, $(2) the view (a corner, or abstract) and $(3) the constraints that it reads first. The shift
# abstract run also reads the committed shift constraints.
define run_view
	@mkdir -p $(VIEWS_RUN)
	@start=$$(date +%s); \
	$(VIEW_ENV) MODE=$(1) VIEW=$(2) SDC_FILE=$(3) $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_RUN)/$(1)_$(2).log 2>&1 || { tail -n 30 $(VIEWS_RUN)/$(1)_$(2).log; exit 1; }; \
	echo "views $(1) $(2): $$(( $$(date +%s) - start )) s"
	@grep -h "^Views" $(VIEWS_RUN)/$(1)_$(2).log
endef

# A driving cell on the clock port would be counted into every arc of the models, so their constraints are copies
# without the port drivers.
$(VIEW_FUNC_SDC): $(FUNC_SDC)
$(VIEW_SHIFT_SDC): $(SHIFT_SDC)
$(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC):
	@mkdir -p $(VIEWS_RUN)
	grep -v "^set_driving_cell" $< > $@
	@if grep -n "set_driving_cell" $@; then rm -f $@; exit 1; fi

$(FUNC_MODELS): $(VIEWS_DIR)/knn_scorer_%.lib: $(VIEW_FUNC_SDC) $(VIEW_INPUTS)
	$(call run_view,func,$*,$(VIEW_FUNC_SDC))

$(SHIFT_MODELS): $(VIEWS_DIR)/knn_scorer_shift_%.lib: $(VIEW_SHIFT_SDC) $(VIEW_INPUTS)
	$(call run_view,shift,$*,$(VIEW_SHIFT_SDC))

$(VIEWS_DIR)/knn_scorer.lef $(VIEWS_DIR)/knn_scorer.sdc &: $(FUNC_SDC) $(VIEW_INPUTS)
	$(call run_view,func,abstract,$(FUNC_SDC))

$(VIEWS_DIR)/knn_scorer_shift.sdc: $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_INPUTS)
	$(call run_view,shift,abstract,$(FUNC_SDC))

$(VIEWS_DIR)/knn_scorer.v: $(FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/knn_scorer.spef: $(FINAL_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/knn_scorer.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The views check must fail on each damaged copy of the views.
check-views-damaged: $(VIEW_FILES)
	$(PYTHON) tests/check_views_damaged.py --views $(VIEWS_DIR) --routed $(FINAL_DIR)/final.def
