# SPARE CELLS

# Spare gates and flops for later fixes in metal and vias alone. Each unit region gets groups of gates in proportion
# to its cells, spread along it, and some groups get a scan flop as well. A group is one row of cells: the gates of
# spare_gate_masters and a low tie cell that holds every input of the group. Flops are clocked from the clock port's
# net, so the tree builder balances them with the registers, and join the scan chains like every other flop.
# Spares are placed FIRM on legal sites before the timing-driven placement, and named spare_REGION_GROUP_CELL so
# that a fix finds them by query.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Fixed cells, macros with their halos and placement blockages, as boxes in database units
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The nearest row interval of the given width, in database units, that meets no obstacle. The search goes out
# from the target row by row, and within a row site by site, up to the given distance.
proc free_spot {x y width {reach_um 20}} {
  set reach [expr {round($reach_um * $::dbu)}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$row_distance > $reach} continue
    set site [expr {[[$row getSite] getWidth]}]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        set distance [expr {$row_distance + abs($left - $x)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set clear 1
        foreach obstacle $::obstacles {
          lassign $obstacle lx ly ux uy
          if {$left < $ux && $right > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $left [$box yMin] [$row getOrient]]
        }
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} break
    }
  }
  if {$best eq ""} {
    error "no free row interval of [expr {double($width) / $::dbu}] um within $reach_um um of\
      ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}])"
  }
  return [lrange $best 1 3]
}

# Places cells side by side from the left end of a free interval, FIRM, and adds them to the obstacles.
proc place_row {insts x y} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  lassign [free_spot $x $y $width] left bottom orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  set box [[lindex $insts 0] getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] $left [$box yMax]]
}

# GROUPS BY REGION

# Regions and their cell counts, from the unit groups of the floorplan
set region_cells {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  dict set region_cells [$region getName] [$group getInsts]
}
if {[dict size $region_cells] == 0} {
  error "no unit regions to spread the spare cells over"
}

# Largest remainder, with one group at least in every region
set total 0
dict for {name insts} $region_cells { incr total [llength $insts] }
set allotted 0
set remainders {}
dict for {name insts} $region_cells {
  set share [expr {double($spare_groups) * [llength $insts] / $total}]
  set count [expr {max(1, int($share))}]
  dict set group_count $name $count
  incr allotted $count
  lappend remainders [list $name [expr {$share - int($share)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$allotted >= $spare_groups} break
  dict incr group_count [lindex $item 0]
  incr allotted
}

# Flops by region: the clock and the number of flops
set flop_count {}
foreach {name clock} $spare_flops {
  if {![dict exists $region_cells $name]} {
    error "spare flop region $name is not a unit region"
  }
  dict lappend flop_count $name $clock
}

set clock_nets {}
foreach clock [lsort -unique [dict values $spare_flops]] {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $clock"
  }
  dict set clock_nets $clock [$bterm getNet]
}
set scan_enable [$block findNet scan_en]

# PLACE AND TIE

set spare_file [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $spare_file "instance,master,region,group,x_um,y_um"
set created 0
set flops_created 0
dict for {name insts} $region_cells {
  set count [dict get $group_count $name]
  set clocks [expr {[dict exists $flop_count $name] ? [dict get $flop_count $name] : {}}]
  if {[llength $clocks] > $count} {
    error "region $name has [llength $clocks] spare flops for $count groups"
  }

  # Flops go to groups spread over the region's length.
  set flop_groups {}
  for {set slot 0} {$slot < [llength $clocks]} {incr slot} {
    dict set flop_groups [expr {(2 * $slot + 1) * $count / (2 * [llength $clocks])}] [lindex $clocks $slot]
  }

  # The region's cells in bands of equal count along its longer side, one group at the middle cell of each band
  set box [[$block findRegion $name] getBoundaries]
  set box [lindex $box 0]
  set upright [expr {[$box dy] >= [$box dx]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$upright ? $y : $x}] $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  for {set index 0} {$index < $count} {incr index} {
    set middle [expr {int((2 * $index + 1) * [llength $keyed] / (2 * $count))}]
    lassign [lindex $keyed $middle] key x y
    set prefix spare_${name}_$index

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set row [list $tie]
    foreach master_name $spare_gate_masters {
      set master [$db findMaster $master_name]
      regexp {^([A-Z0-9]+)x} $master_name -> kind
      set gate [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend row $gate
    }

    if {[dict exists $flop_groups $index]} {
      set clock [dict get $flop_groups $index]
      set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_flop]
      [$flop findITerm CLK] connect [dict get $clock_nets $clock]
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $scan_enable
      lappend row $flop
      incr flops_created
    }

    place_row $row $x $y
    # The tree builder refuses a dont_touch sink, so a spare flop is protected once the tree is built.
    foreach inst $row {
      if {[[$inst getMaster] isSequential]} continue
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    foreach inst $row {
      lassign [$inst getLocation] ix iy
      puts $spare_file [format "%s,%s,%s,%d,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $name $index \
        [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
      incr created
    }
  }
  puts [format "Spare cells: region %-8s %5d cells, %d groups, %d flops on %s" $name [llength $insts] $count \
    [llength $clocks] \
    [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "no clock"}]]
}
close $spare_file
global_connect

set expected_flops [expr {[llength $spare_flops] / 2}]
if {$flops_created != $expected_flops} {
  error "$flops_created spare flops placed, not $expected_flops"
}
puts "Spare cells: $created cells in $spare_groups groups, $flops_created of them flops"
