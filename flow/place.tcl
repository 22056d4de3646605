source [file join [file dirname [info script]] open.tcl]

# FIRST GLOBAL PLACEMENT

# A wire-length placement gives the locations that the scan chains are stitched by.
global_placement -density $place_density
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN GLOBAL PLACEMENT

# scan_en is left whole here and gets its own tree below. The placer's repairs would otherwise buffer it as they
# see fit, with no limit on the slew that the constant net never shows them.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# The regions have shaped the global placement. Repair buffers, hold buffers and the clock tree must be free to sit
# among the gates of each unit, so the regions go before any of these are added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] revision_cells.tcl]

# SCAN ENABLE AND PORT BUFFERS

source [file join [file dirname [info script]] scan_enable.tcl]
buffer_ports

# REPAIR AND LEGALIZATION

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report_stage 4_place
source [file join [file dirname [info script]] reports.tcl]

# CHECKS

source [file join [file dirname [info script]] place_checks.tcl]

# SAVE

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog -remove_cells [list $tap_master] $::env(RESULTS_DIR)/4_place.v

# CONGESTION

# A trial global route after the database is written, for the congestion report only.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS_DIR)/reports/4_place_congestion.rpt
