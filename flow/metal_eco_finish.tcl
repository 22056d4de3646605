set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

set eco_dir $::env(ECO_DIR)

# CHECKS

# The ECO moves no cell, so the placement must be as legal as the base's, and the router's own checker must find
# nothing on the spliced wiring.
check_placement -verbose
file mkdir $eco_dir/reports
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt

# NETLIST

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $eco_dir/final.v

# REPORTS

# The parasitics come from the extraction stage, which sign-off's timing agrees with.
read_spef $eco_dir/final.spef
set ::clock_tree_built 1
read_constraints
set report_stage 9_metal_eco
set ::env(RESULTS_DIR) $eco_dir
source [file join [file dirname [info script]] reports.tcl]

# The router's own extraction, written beside for the comparison with sign-off's timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/reports/router.spef
