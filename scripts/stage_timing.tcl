# Run by OpenSTA: sta -no_init -no_splash -exit scripts/stage_timing.tcl, with LAYOUT_NETLIST, LAYOUT_SPEF,
# SDC_FILE, CORNER and REPORT_DIR in the environment, and REPORT_NAME as the reports' file stem.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST LAYOUT_SPEF SDC_FILE CORNER REPORT_DIR REPORT_NAME} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set stem $report_dir/$::env(REPORT_NAME)
file mkdir $report_dir

# DESIGN

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_suffixes {
  foreach {group date} $liberty_groups {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design knn_scorer
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# UNITS

# A cell belongs to the unit of its name. A cell that synthesis or the layout left at the top level (buffers,
# inverters at flop outputs, repair cells) is given to the unit whose registers its output reaches most, and a cell
# that reaches only ports to the port's side.
proc name_unit {name} {
  if {[regexp {^g_(lane|sram)\[(\d+)\]\.} $name -> kind lane]} { return lane$lane }
  foreach {unit pattern} {
    input     {^u_input\.}
    sorter    {^u_sorter\.}
    merge     {^u_merge\.}
    threshold {^u_threshold\.}
    flagged   {^u_flagged\.}
    regport   {^(u_regport|u_axi_reset)\.}
    reset     {^u_core_reset\.}
    spare     {^spare_}
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  return ""
}

# The loads of a cell's outputs, followed through other cells outside the units, as far as 32 levels.
proc load_votes {cell} {
  set votes [dict create]
  set front [list $cell]
  set seen [dict create]
  for {set level 0} {$level < 32 && [llength $front]} {incr level} {
    set next {}
    foreach driver $front {
      foreach pin [get_pins -of_objects $driver -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach port [get_ports -quiet -of_objects $net] {
          set port_name [get_full_name $port]
          dict incr votes [expr {[string match s_axi_* $port_name] ? "regport" : [string match score_* $port_name] ? "threshold" : "port"}]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          set load_name [string map {\\ {}} [get_full_name $load_cell]]
          if {[dict exists $seen $load_name]} continue
          dict set seen $load_name 1
          set unit [name_unit $load_name]
          if {$unit ne ""} {
            dict incr votes $unit
          } else {
            lappend next $load_cell
          }
        }
      }
    }
    if {[dict size $votes]} break
    set front $next
  }
  return $votes
}

# Cells that synthesis left at the top level have names such as _123_; the layout's own (repair, hold, clock and
# scan enable buffers) have names of their own.
set unit_file [open $stem.units.csv w]
puts $unit_file "cell,master,unit,by"
array set by_name {}
array set given_synthesis {}
array set given_layout {}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set unit [name_unit $name]
  if {$unit ne ""} {
    puts $unit_file "$name,$master,$unit,name"
    incr by_name($unit)
    continue
  }
  set votes [load_votes $cell]
  set best ""
  set most 0
  dict for {target count} $votes {
    if {$count > $most} {
      set best $target
      set most $count
    }
  }
  if {$best eq ""} { set best clock }
  if {[regexp {^_\d+_$} $name]} {
    incr given_synthesis($best)
    puts $unit_file "$name,$master,$best,synthesis"
  } else {
    incr given_layout($best)
    puts $unit_file "$name,$master,$best,layout"
  }
}
close $unit_file

set unit_table [open $stem.units.rpt w]
puts $unit_table [format "%-10s %8s %10s %8s %8s" Unit "By name" "Synthesis" Layout Total]
set totals {0 0 0 0}
foreach unit [lsort -dictionary [lsort -unique [concat [array names by_name] [array names given_synthesis] [array names given_layout]]]] {
  set row {}
  foreach table {by_name given_synthesis given_layout} {
    upvar 0 $table counts
    lappend row [expr {[info exists counts($unit)] ? $counts($unit) : 0}]
  }
  lappend row [tcl::mathop::+ {*}$row]
  puts $unit_table [format "%-10s %8d %10d %8d %8d" $unit {*}$row]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts $unit_table [format "%-10s %8d %10d %8d %8d" total {*}$totals]
close $unit_table
puts "Units: [lindex $totals 1] cells of synthesis and [lindex $totals 2] of the layout outside the units by name,\
  each given to the unit its output reaches (table in $stem.units.rpt)"

# STAGES

# Each row is a group of paths, by the registers or pins where they start and end. The worst path of each is
# written in full to the path report.
proc register_pins {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp $pattern $name]} { lappend pins $pin }
  }
  return $pins
}
proc sram_pins {direction} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
    }
  }
  return $pins
}
proc register_cells {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} { lappend cells $cell }
  }
  return $cells
}
set sram_inputs [sram_pins input]
set sram_outputs [sram_pins output]
set aclk_registers [all_registers -clock aclk -data_pins]

# Each row: the stage's name, then options of find_timing_paths, each with the script that gives its objects.
set rows {
  {"SRAM address"     -to {set sram_inputs}}
  {"SRAM read"        -from {set sram_outputs}}
  {"pixel broadcast"  -from {register_cells {^u_input\.}} -to {register_pins {^g_lane}}}
  {L1                 -to {register_pins {u_lane\.magnitude}}}
  {L2                 -to {register_pins {u_lane\.square}}}
  {L3                 -to {register_pins {u_lane\.distance}}}
  {X                  -to {register_pins {^u_sorter\.candidate}}}
  {S                  -to {register_pins {^u_sorter\.smallest}}}
  {M                  -to {register_pins {^u_merge\.list}}}
  {score              -to {register_pins {^u_threshold\.score_}}}
  {"window read data" -from {get_clocks clk} -to {set aclk_registers}}
  {"register port"    -from {get_clocks aclk} -to {set aclk_registers}}
  {"port to core"     -from {get_clocks aclk} -to {all_registers -clock clk -data_pins}}
  {"pixel pins in"    -from {get_ports {pix_valid pix_data* pix_seg*}}}
  {"pix_ready out"    -to {get_ports pix_ready}}
  {"score pins out"   -to {get_ports score_*}}
  {"AXI pins"         -through {get_ports s_axi_*}}
  {"all clk"          -to {all_registers -clock clk -data_pins}}
}

set table [open $stem.stages.rpt w]
close [open $stem.paths.rpt w]
set line [format "%-17s %9s %8s %6s %8s %8s  %-48s %s" Stage "Slack(ps)" "Data" Cells "Cell(ps)" "Wire(ps)" Startpoint Endpoint]
puts $line
puts $table $line
set missing 0
foreach row $rows {
  set stage [lindex $row 0]
  set selection {}
  foreach {option script} [lrange $row 1 end] {
    lappend selection $option [eval $script]
  }
  set ends [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL $stage: no path"
    incr missing
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points [get_property $end points]
  set start [string map {\\ {}} [get_full_name [get_property [lindex $points 0] pin]]]
  set stop [string map {\\ {}} [get_full_name [get_property [lindex $points end] pin]]]

  # Cell delay is counted on each cell's output pin, wire delay on each cell's input pin.
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    set step [expr {$arrival - $previous}]
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire_delay [expr {$wire_delay + $step}]
    } else {
      set cell_delay [expr {$cell_delay + $step}]
      incr cells
    }
    set previous $arrival
  }
  set data [get_property [lindex $points end] arrival]
  set line [format "%-17s %9.1f %8.1f %6d %8.1f %8.1f  %-48s %s" $stage $slack $data $cells $cell_delay $wire_delay $start $stop]
  puts $line
  puts $table $line
  set paths [open $stem.paths.rpt a]
  puts $paths "=== $stage"
  close $paths
  report_checks {*}$selection -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -no_line_splits >> $stem.paths.rpt
}

# SRAM CLOCK ARRIVAL

# The SRAMs' clock arrival against the mean of the clk registers, midway between early and late.
set total 0.0
set count 0
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count
}
set mean [expr {$total / $count}]
set line [format "Clock: clk registers mean arrival %.1f ps over %d registers" $mean $count]
puts $line
puts $table $line
foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set line [format "Clock: %-28s %7.1f ps, %+6.1f ps from the mean" [string map {\\ {}} [get_full_name $cell]] $arrival \
    [expr {$arrival - $mean}]]
  puts $line
  puts $table $line
}
close $table

if {$missing} {
  puts "FAIL stage timing: $missing groups without a path"
  exit 1
}
puts "Stage timing: [llength $rows] groups in $stem.stages.rpt"
