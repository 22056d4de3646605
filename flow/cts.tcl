set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# SRAM CLOCK PINS

# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the lane flops. Their clock
# pins leave the net for the build and join the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  dict set sram_clock_pins $inst [$iterm getNet]
  $iterm disconnect
}

# CLOCK TREE

# Clock wires are estimated on M5, where the tree is routed, not on the platform's default layer.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}[tool_args clock_tree_synthesis]

# Each SRAM clock pin takes 25 fF, as much as fifty flops, so it gets a buffer of its own beside the pin. That
# buffer hangs on the net that feeds the leaf buffer nearest the pin, so that the SRAM is clocked at the level of
# the lane flops around it. Leaves behind clock gates are left out, because the SRAMs are clocked free.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves $net [list [$iterm getInst] [clock_port_of $net]]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_index 0
dict for {sram root_net} $sram_clock_pins {
  set pin_box [[$sram findITerm $macro_clock_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  dict for {net leaf} $leaves {
    lassign $leaf buffer port
    if {$port ne [$root_net getName]} continue
    lassign [center $buffer] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the [$root_net getName] tree for [$sram getName]"
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
  $buffer setLocation [expr {[$pin_box xMin] - $halo - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm $macro_clock_pin] connect $net
  puts [format "Clock tree: %s clocked from %s through %s" [$sram getName] [$feed getName] [$buffer getName]]
  incr sram_index
}
global_connect
detailed_placement

# PORT BUDGETS FROM THE TREE

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report_stage 5_cts_tree
source [file join [file dirname [info script]] reports.tcl]

# TIMING REPAIR

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report_stage 5_cts
source [file join [file dirname [info script]] reports.tcl]

# SAVE

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
