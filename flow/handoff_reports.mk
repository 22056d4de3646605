# HAND-OFF REPORTS

# The per-stage slack, flop fanout, release margin and scan enable tree reports beside the hand-off views. OpenSTA
# times the final netlist with its extracted parasitics in one session for each corner and mode (SS func, FF func,
# FF shift, and SS and FF for the scan enable tree), each on one thread, and the reports are written from those
# figures and from the routed DEF.
VIEWS_DIR      ?= build/views
REPORTS_RUN    := $(VIEWS_DIR)/run_reports
REPORT_FILES   := $(addprefix $(VIEWS_DIR)/knn_scorer_,stage_slack.rpt fanout.rpt margins.rpt scan_enable.rpt)
REPORT_WRITER  := scripts/handoff_reports.py
REPORT_PYTHON  := $(REPORT_WRITER) scripts/check_layout.py scripts/check_floorplan.py
REPORT_TIMING  := $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef scripts/handoff_timing.tcl flow/settings.tcl \
                  flow/stage_slack.tcl
REPORT_SOURCES  = --netlist $(FINAL_DIR)/final.v --spef $(FINAL_DIR)/final.spef
SCAN_PORT_LOGS := $(VIEWS_DIR)/run/scan_ports_SS.log $(VIEWS_DIR)/run/scan_ports_FF.log

.PHONY: views-reports check-reports-damaged

views-reports: $(REPORT_FILES) $(SCAN_PORT_LOGS)
	$(PYTHON) $(REPORT_WRITER) check --views $(VIEWS_DIR)

# TIMING SESSIONS

$(REPORTS_RUN)/SS_func.tsv $(REPORTS_RUN)/FF_func.tsv: SESSION_SDC = $(FUNC_SDC)
$(REPORTS_RUN)/FF_shift.tsv: SESSION_SDC = $(SHIFT_SDC)

$(REPORTS_RUN)/%.tsv: $(REPORT_TIMING) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	LAYOUT_NETLIST=$(FINAL_DIR)/final.v LAYOUT_SPEF=$(FINAL_DIR)/final.spef SDC_FILE=$(SESSION_SDC) \
	  CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) REPORT_DIR=$(@D) \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -v "^Warning" $(@D)/$*.log | tail -n 20; exit 1; }
	@test -s $@

# The scan enable tree at SS and FF, timed without the port drivers as the models are
$(REPORTS_RUN)/scan_enable_%.tsv: $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef $(VIEW_SHIFT_SDC) scripts/scan_enable_timing.tcl \
  flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@
	LAYOUT_NETLIST=$(FINAL_DIR)/final.v LAYOUT_SPEF=$(FINAL_DIR)/final.spef SDC_FILE=$(VIEW_SHIFT_SDC) CORNER=$* \
	  REPORT_DIR=$(@D) sta -no_init -no_splash -threads 1 -exit scripts/scan_enable_timing.tcl > $(@D)/scan_enable_$*.log 2>&1 \
	  || { grep -v "^Warning" $(@D)/scan_enable_$*.log | tail -n 20; exit 1; }
	@test -s $@

# REPORTS

$(VIEWS_DIR)/knn_scorer_stage_slack.rpt: $(REPORTS_RUN)/SS_func.tsv $(REPORTS_RUN)/FF_func.tsv $(REPORT_PYTHON)
	$(PYTHON) $(REPORT_WRITER) stage --slow $(REPORTS_RUN)/SS_func.tsv --fast $(REPORTS_RUN)/FF_func.tsv \
	  $(REPORT_SOURCES) --sdc $(FUNC_SDC) --out $@

$(VIEWS_DIR)/knn_scorer_margins.rpt: $(REPORTS_RUN)/SS_func.tsv $(REPORTS_RUN)/FF_func.tsv $(REPORTS_RUN)/FF_shift.tsv \
  $(REPORT_PYTHON)
	$(PYTHON) $(REPORT_WRITER) margins $(addprefix --session ,$(filter %.tsv,$^)) $(REPORT_SOURCES) \
	  --sdc $(FUNC_SDC) --sdc $(SHIFT_SDC) --out $@

$(VIEWS_DIR)/knn_scorer_fanout.rpt: $(FINAL_DIR)/final.def $(PNR_DIR)/scan_chains.csv flow/settings.tcl $(REPORT_PYTHON)
	@mkdir -p $(@D)
	$(PYTHON) $(REPORT_WRITER) fanout --routed $(FINAL_DIR)/final.def --chains $(PNR_DIR)/scan_chains.csv --out $@

$(VIEWS_DIR)/knn_scorer_scan_enable.rpt: $(REPORTS_RUN)/scan_enable_SS.tsv $(REPORTS_RUN)/scan_enable_FF.tsv \
  $(REPORT_PYTHON)
	$(PYTHON) $(REPORT_WRITER) scan-enable --slow $(REPORTS_RUN)/scan_enable_SS.tsv --fast $(REPORTS_RUN)/scan_enable_FF.tsv \
	  $(REPORT_SOURCES) --sdc $(SHIFT_SDC) --out $@

# SCAN PORT TIMING

# OpenSTA times the delivered netlist, parasitics and shift constraints, one corner a session. Each log begins with
# the digests of those three files, so that the views check can tell a log that is not of the views beside it.
SCAN_PORT_INPUTS := knn_scorer.v knn_scorer.spef knn_scorer_shift.sdc

$(VIEWS_DIR)/run/scan_ports_%.log: $(addprefix $(VIEWS_DIR)/,$(SCAN_PORT_INPUTS)) scripts/scan_port_timing.tcl \
  flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@
	cd $(VIEWS_DIR) && sha256sum $(SCAN_PORT_INPUTS) > run/scan_ports_$*.partial
	VIEWS_NETLIST=$(VIEWS_DIR)/knn_scorer.v VIEWS_SPEF=$(VIEWS_DIR)/knn_scorer.spef VIEWS_SDC=$(VIEWS_DIR)/knn_scorer_shift.sdc \
	  CORNER=$* sta -no_init -no_splash -threads 1 -exit scripts/scan_port_timing.tcl >> $(@D)/scan_ports_$*.partial 2>&1 \
	  || { grep "^FAIL\|^Error" $(@D)/scan_ports_$*.partial; exit 1; }
	@grep "^PASS scan_ports" $(@D)/scan_ports_$*.partial
	@mv $(@D)/scan_ports_$*.partial $@

# The views check reads the scan port logs.
check-views-damaged: $(SCAN_PORT_LOGS)

# DAMAGED INPUTS

# The report checks must fail on a flop driving 30 loads, on a register copy off the scan chains, on constraints
# that slow one lane past the stage balance limit, on a report without a section and on a cut path report. The
# scan enable report must fail on a scan flop whose SE is tied off the tree, and on a cut session.
check-reports-damaged: $(REPORT_FILES)
	@status=0; \
	$(PYTHON) tests/check_reports_damaged.py --views $(VIEWS_DIR) --run $(REPORTS_RUN) --routed $(FINAL_DIR)/final.def \
	  --chains $(PNR_DIR)/scan_chains.csv $(REPORT_SOURCES) --sdc $(FUNC_SDC) || status=1; \
	$(PYTHON) tests/check_scan_enable_damaged.py --run $(REPORTS_RUN) $(REPORT_SOURCES) --sdc $(VIEW_SHIFT_SDC) || status=1; \
	exit $$status
