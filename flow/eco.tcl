set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# PARASITICS OF THE ROUTE

extract_routed $::env(RESULTS_DIR)/7_eco_before
set ::clock_tree_built 1
read_constraints
set report_stage 7_eco_before
source [file join [file dirname [info script]] reports.tcl]

# The routed clock tree is not evened out again here. Judged by the skew at the registers, that step gained nothing
# on two of three placements and under 2.2 ps at SS on the third, where it lost up to 1.2 ps at TT and FF and 3 ps of
# setup slack, and it resized and rerouted up to 343 clock cells and connections.

# REPAIR

# Each net is known by its pins, their cells' masters and places. A net whose pins change in the repair loses its
# wires and is routed again; every other wire stays.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

set rerouted 0
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/7_eco_congestion.rpt
puts "ECO: $rerouted nets changed in the repair"

detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc $::env(RESULTS_DIR)/reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/reports/7_eco_antenna.rpt

# SAVE

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def

# REPORTS

extract_routed $::env(RESULTS_DIR)/7_eco
set report_stage 7_eco
source [file join [file dirname [info script]] reports.tcl]
