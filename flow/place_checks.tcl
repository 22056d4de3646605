# PLACEMENT CHECKS

# The stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply. A constraint that
# matches nothing is caught in the stage's log by the make rule, because the timer only warns of it.
set failures {}

# Unconstrained endpoints, unclocked registers and loops, in each mode
foreach mode $timing_modes {
  set_mode $mode
  with_output_to_variable report { check_setup -verbose }
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "$mode: $line"
    }
  }
}
set_mode func

# Macros: inside the core, placed and fixed, on the manufacturing grid, and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros, not 8"
}

# Supplies: every supply pin of every instance on a net of its kind, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 40] {
    puts "FAIL $failure"
  }
  error "placement checks: [llength $failures] failures"
}
puts "Checks: no unconstrained endpoint, [llength $macros] legal macros, supplies connected"
