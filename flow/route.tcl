set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

# TIMING AFTER THE TREE

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE

# No -allow_congestion: an overflow stops the stage.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/reports/6_global_route_congestion.rpt

estimate_parasitics -global_routing
set report_stage 6_global_route_before_repair
source [file join [file dirname [info script]] reports.tcl]

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/6_global_route_congestion.rpt

estimate_parasitics -global_routing
set report_stage 6_global_route
source [file join [file dirname [info script]] reports.tcl]

# DETAILED ROUTE

detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc $::env(RESULTS_DIR)/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/reports/6_route_antenna.rpt

# SAVE

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# REPORTS

extract_routed $::env(RESULTS_DIR)/6_route
set report_stage 6_route
source [file join [file dirname [info script]] reports.tcl]
