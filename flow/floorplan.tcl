source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# CELL AREA BY UNIT

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {unit prefixes} $::unit_prefixes {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { return $unit }
    }
  }
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    foreach pattern $::lane_prefixes {
      if {[string first [format $pattern $lane $lane] $name] == 0} { return lane$lane }
    }
  }
  return ""
}

# Registers keep their RTL names, most gates don't. A gate joins the unit that most of its neighbours on small nets
# belong to, pass by pass, and gates without a clear majority stay at the top level.
set cell_area 0.0
set macro_area 0.0
set macros {}
array set unit {}
set unlabelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set unit($inst) [unit_of [$inst getName]]
  if {$unit($inst) eq ""} { lappend unlabelled $inst }
}

array set neighbours {}
foreach inst $unlabelled {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $unit_vote_fanout} continue
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst} { lappend neighbours($inst) $other }
    }
  }
}
for {set pass 0} {$pass < 64 && [llength $unlabelled]} {incr pass} {
  set still {}
  set changed 0
  foreach inst $unlabelled {
    set votes {}
    foreach other $neighbours($inst) {
      if {$unit($other) ne ""} { dict incr votes $unit($other) }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $votes]]
    set best ""
    dict for {name count} $votes {
      if {2 * $count > $total} { set best $name }
    }
    if {$best ne ""} {
      set unit($inst) $best
      incr changed
    } else {
      lappend still $inst
    }
  }
  set unlabelled $still
  if {!$changed} break
}

# Regions are sized for the scan flops that replace the plain ones after the floorplan.
array set unit_area {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || $unit($inst) eq ""} continue
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set unit_area($unit($inst)) [expr {[info exists unit_area($unit($inst))] ? $unit_area($unit($inst)) + $area : $area}]
}
foreach name [lsort [array names unit_area]] {
  puts [format "Floorplan: unit %-8s %8.1f um2 with scan flops" $name $unit_area($name)]
}
puts [format "Floorplan: %d cells of no unit after %d passes" [llength $unlabelled] $pass]

# CORE AND DIE

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [to_um [$site getHeight]]
set site_width [to_um [$site getWidth]]

# A grade that keeps another's outline gives its core in sites and rows.
if {![info exists core_sites]} {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width_target [expr {sqrt($core_target * $core_aspect)}]
  set core_rows [expr {round($core_width_target / $core_aspect / $row_height)}]
  set core_sites [expr {round($core_width_target / $site_width)}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_ux $die_uy [expr {100 * $utilization}]]

# SRAM COLUMNS

# Each unit gets a region at a common density: the input strip on the west edge, the lanes right beside the SRAM
# pins, the sorter, merge and threshold in the east strip and the register port in its north end. Everything else
# in the core stays open to the gates of no unit and to the buffers that timing repair and the clock tree add.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]
set columns [expr {$lane_count / 2}]
set lane_height [expr {$macro_height + $macro_halo}]
set lane_area [tcl::mathfunc::max {*}[lmap lane [lsearch -all -inline [array names unit_area] lane*] { set unit_area($lane) }]]
set east_area [expr {$unit_area(east) + $unit_area(regport)}]

set input_width [expr {max($strip_min_width, $unit_area(input) / $region_density / $core_height)}]
set east_width [expr {max($strip_min_width, $east_area / $region_density / $core_height)}]
set lane_width [expr {$lane_area / $region_density / $lane_height}]
set regport_height [expr {$core_height * $unit_area(regport) / $east_area}]
set band_height [expr {$core_height - 2 * $macro_height}]
if {$band_height < 2 * $macro_halo} {
  error "the SRAM rows leave less than their halos between them"
}

# Each column's SRAM x, whether its pins face east, and the strip of each lane beside those pins
set column_grid 0.432               ;# common multiple of the site width and the M5 pitch
set column_x {}
set pins_east {}
set lane_strips {}
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

if {[info exists sram_arrangement] && $sram_arrangement eq "pairs"} {
  # Columns 0 and 1, and 2 and 3, stand back to back, so that the pin faces of 1 and 2 share one channel and no
  # channel lies behind an SRAM. Each of the four lane strips of a row takes an equal share of what is left.
  set lane_span [expr {($core_width - $input_width - $east_width - $columns * ($macro_width + $macro_halo)) / $columns}]
  puts [format "Floorplan: input strip %.2f um, SRAM pairs with lane strips of %.2f um for lanes %.2f um wide, east strip %.2f um" \
    $input_width $lane_span $lane_width $east_width]
  set x [expr {$core_lx + $input_width + $lane_span + $macro_halo}]
  for {set column 0} {$column < $columns} {incr column 2} {
    set west_x [snap_down $x $column_grid]
    set east_x [snap_up [expr {$west_x + $macro_width}] $column_grid]
    dict set column_x $column $west_x
    dict set pins_east $column 0
    dict set column_x [expr {$column + 1}] $east_x
    dict set pins_east [expr {$column + 1}] 1
    set x [expr {$east_x + $macro_width + 2 * $macro_halo + 2 * $lane_span}]
  }
  set east_lx [expr {$core_ux - $east_width}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [dict get $column_x $column]
    if {[dict get $pins_east $column]} {
      set lx [expr {$x + $macro_width + $macro_halo}]
      set ux [expr {$column == $columns - 1 ? $east_lx :
        ($lx + [dict get $column_x [expr {$column + 1}]] - $macro_halo) / 2}]
    } else {
      set ux [expr {$x - $macro_halo}]
      set lx [expr {$column == 0 ? $core_lx + $input_width :
        ([dict get $column_x [expr {$column - 1}]] + $macro_width + $macro_halo + $ux) / 2}]
    }
    if {$ux - $lx < $lane_width} {
      error [format "lane strip %d is %.2f um wide, its lanes need %.2f" $column [expr {$ux - $lx}] $lane_width]
    }
    dict set lane_strips $column [list $lx $ux]
  }
} else {
  set column_width [expr {($core_width - $input_width - $east_width) / $columns}]
  puts [format "Floorplan: input strip %.2f um, %d columns of %.2f um with lanes %.2f um wide, east strip %.2f um" \
    $input_width $columns $column_width $lane_width $east_width]
  if {$lane_width + $macro_width + 2 * $macro_halo > $column_width} {
    error "a lane does not fit beside its SRAM"
  }
  for {set column 0} {$column < $columns} {incr column} {
    set column_ux [expr {$core_lx + $input_width + ($column + 1) * $column_width}]
    set x [snap_down [expr {$column_ux - $macro_width}] $column_grid]
    dict set column_x $column $x
    dict set pins_east $column 0
    dict set lane_strips $column [list [expr {$x - $macro_halo - $lane_width}] [expr {$x - $macro_halo}]]
  }
  set east_lx [expr {max($core_ux - $east_width, [dict get $column_x [expr {$columns - 1}]] + $macro_width + $macro_halo)}]
}
puts [format "Floorplan: band between the SRAM rows %.2f um" $band_height]

# Macro pins must meet the M4 tracks, so the north row is dropped by less than one track where the core top is off
# the track grid.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [to_um [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_step [to_um [lindex [$m4_grid getGridPatternY 0] 2]]
set first_pin_y ""
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
      if {$first_pin_y eq "" || $y < $first_pin_y} { set first_pin_y $y }
    }
  }
}
proc pin_track_error {origin_y orient} {
  set flipped [expr {$orient in {MX R180}}]
  set pin_y [expr {$flipped ? $origin_y + $::macro_height - $::first_pin_y : $origin_y + $::first_pin_y}]
  set offset [expr {fmod($pin_y - $::m4_origin, $::m4_step)}]
  expr {$offset < 0 ? $offset + $::m4_step : $offset}
}

foreach inst $macros {
  regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index
  set column [expr {$index % $columns}]
  set x [dict get $column_x $column]
  set east [dict get $pins_east $column]
  if {$index < $columns} {
    set orient [expr {$east ? "MY" : "R0"}]
    set y $core_ly
  } else {
    set orient [expr {$east ? "R180" : "MX"}]
    set y [expr {$core_uy - $macro_height}]
    set y [expr {$y - [pin_track_error $y $orient]}]
  }
  if {abs([pin_track_error $y $orient]) > 1e-6 && abs([pin_track_error $y $orient] - $m4_step) > 1e-6} {
    error "SRAM $index pins miss the M4 tracks at y $y"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: SRAM %d at (%.3f, %.3f) %s" $index $x $y $orient]
}

# TAPS AND ROW CUTS

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The halo also stands as a hard placement blockage, so no repair or tree buffer lands in it.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PLACEMENT REGIONS

set regport_ly [expr {$core_uy - $regport_height}]
set regions {}
dict set regions input [list $core_lx $core_ly [expr {$core_lx + $input_width}] $core_uy]
dict set regions east [list $east_lx $core_ly $core_ux $regport_ly]
dict set regions regport [list $east_lx $regport_ly $core_ux $core_uy]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [dict get $lane_strips [expr {$lane % $columns}]] lane_lx lane_ux
  if {$lane < $columns} {
    dict set regions lane$lane [list $lane_lx $core_ly $lane_ux [expr {$core_ly + $lane_height}]]
  } else {
    dict set regions lane$lane [list $lane_lx [expr {$core_uy - $lane_height}] $lane_ux $core_uy]
  }
}

set groups {}
dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  dict set groups $name [odb::dbGroup_create $region $name]
  puts [format "Floorplan: region %-8s (%.2f, %.2f) to (%.2f, %.2f), %.0f%% full" $name $lx $ly $ux $uy \
    [expr {100 * $unit_area($name) / (($ux - $lx) * ($uy - $ly))}]]
}
foreach inst [$block getInsts] {
  if {![info exists unit($inst)] || $unit($inst) eq "" || [$inst isBlock]} continue
  [dict get $groups $unit($inst)] addInst $inst
}

# PINS

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# A grade that keeps another's pins places each where the list has it.
if {[info exists pin_file]} {
  set placed 0
  set list [open $pin_file]
  foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} continue
    lassign [split $line ,] name layer x y width height
    if {[info exists pin_reference_width] && $x > $pin_reference_width / 2} {
      set x [format %.3f [expr {$x + $die_ux - $pin_reference_width}]]
    }
    if {[get_ports -quiet $name] eq ""} {
      error "pin list: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $list
  set ports [llength [get_ports *]]
  puts "Floorplan: $placed of $ports pins placed from $pin_file"
  if {$placed != $ports} {
    error "pin list: $placed pins placed, the design has $ports ports"
  }
}

set core_mid [expr {$core_ly + $core_height / 2}]
set west_span [expr {0.4 * $core_height}]
set_io_pin_constraint -pin_names [port_names {pix_*}] \
  -region [format "left:%.3f-%.3f" [expr {$core_mid - $west_span / 2}] [expr {$core_mid + $west_span / 2}]]

lassign [dict get $regions east] east_lx east_ly east_ux east_uy
set_io_pin_constraint -pin_names [port_names {score_*}] -region [format "right:%.3f-%.3f" $east_ly $east_uy]

set north_pins [port_names {aclk s_axi_*}]
set north_span [expr {max($die_ux - $east_lx, 4 * [llength $north_pins] * $m4_step)}]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" [expr {$die_ux - $north_span}] $die_ux]

set_io_pin_constraint -pin_names [port_names {clk rst_n scan_*}] -region "bottom:*"

if {![info exists pin_file]} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance [expr {2 * $core_margin}]
}

# SAVE

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
