# SIMULATION CHECKS

SIM_DIR     ?= build/sim
ROUTED_DIR  := $(or $(FINAL_DIR),build/pnr)
SIM_LIMIT_S ?= 120
SIM_CHECK    = timeout $(SIM_LIMIT_S) $(SIM_RUN) --seed 1
SRAM_MODEL  := models/fakeram_256x64.sv

.PHONY: check-scan check-scan-damaged check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-damaged \
  sim-cells

# CELL MODELS

# The platform has models of the RVT cells only. LVT and SLVT cells have the same functions, so run-time copies
# under their names are made in build/.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CELL_COPIES   := $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v
NETLIST_CELLS  = $(CELL_MODELS) $(CELL_COPIES)

sim-cells: $(CELL_COPIES)

$(SIM_DIR)/cells/asap7_%.v: FORCE
	@test -n "$(CELL_MODELS)" || { echo "FAIL no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@cat $(CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SCAN SHIFT

SCAN_NETLIST ?= $(ROUTED_DIR)/final.v
SCAN_ORDER   ?= $(or $(PNR_DIR),build/pnr)/scan_chains.csv
SCAN_DIR     ?= $(SIM_DIR)/scan

# The chains are traced in the netlist and compared with the order file, and the shift runs in either case, so
# that a fault shows in both.
check-scan: $(SCAN_NETLIST) $(SCAN_ORDER) $(CELL_COPIES)
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/chains.f
	@start=$$(date +%s); failed=0; \
	$(PYTHON) scripts/check_scan_chains.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) \
	  --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/trace.log 2>&1 || failed=1; \
	cat $(SCAN_DIR)/trace.log; \
	if [ -s $(SCAN_DIR)/chains.f ]; then \
	  $(SIM_CHECK) -nospecify $(NETLIST_CELLS) $(SRAM_MODEL) $(SCAN_NETLIST) scripts/scan_shift_tb.sv \
	    --top scan_shift_tb -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/shift.log 2>&1 || failed=1; \
	  tail -n 40 $(SCAN_DIR)/shift.log; \
	  grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log || failed=1; \
	else \
	  echo "FAIL no chain lengths for the shift"; failed=1; \
	fi; \
	echo "check-scan: $$(( $$(date +%s) - start )) s"; \
	exit $$failed

check-scan-damaged: $(SCAN_NETLIST) $(SCAN_ORDER)
	$(PYTHON) tests/check_scan_damaged.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) \
	  --work $(SIM_DIR)/scan_damaged

# FOUR-STATE RESET

RESET_X_RTL     ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(ROUTED_DIR)/final.v
RESET_X_DIR     ?= $(SIM_DIR)/reset_x

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# The RTL instantiates the kit's clock gate cell, whose model comes with the cells.
check-reset-x-rtl: $(RESET_X_RTL)
	@mkdir -p $(RESET_X_DIR)
	@test -n "$(CELL_MODELS)" || { echo "FAIL no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@start=$$(date +%s); \
	$(SIM_CHECK) $(CELL_MODELS) $(SRAM_MODEL) $(RESET_X_RTL) scripts/reset_x_tb.sv --top reset_x_tb \
	  > $(RESET_X_DIR)/rtl.log 2>&1; status=$$?; \
	tail -n 25 $(RESET_X_DIR)/rtl.log; \
	echo "check-reset-x-rtl: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^RESET-X PASS" $(RESET_X_DIR)/rtl.log

check-reset-x-netlist: $(RESET_X_NETLIST) $(CELL_COPIES)
	@mkdir -p $(RESET_X_DIR)
	@start=$$(date +%s); \
	$(SIM_CHECK) -nospecify $(NETLIST_CELLS) $(SRAM_MODEL) $(RESET_X_NETLIST) scripts/reset_x_tb.sv \
	  --top reset_x_tb > $(RESET_X_DIR)/netlist.log 2>&1; status=$$?; \
	tail -n 25 $(RESET_X_DIR)/netlist.log; \
	echo "check-reset-x-netlist: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^RESET-X PASS" $(RESET_X_DIR)/netlist.log

check-reset-x-damaged: $(RESET_X_NETLIST)
	$(PYTHON) tests/check_reset_x_damaged.py --netlist $(RESET_X_NETLIST) --work $(SIM_DIR)/reset_x_damaged
