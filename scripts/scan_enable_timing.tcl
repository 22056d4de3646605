# Run by OpenSTA, one corner a session: sta -no_init -no_splash -threads 1 -exit scripts/scan_enable_timing.tcl
# with LAYOUT_NETLIST, LAYOUT_SPEF, SDC_FILE, CORNER and REPORT_DIR in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST LAYOUT_SPEF SDC_FILE CORNER REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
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

# The constraints are read without their port drivers, as the timing models are, so that the driver's delay into
# the tree's first level stays out of the figures; the port gets the views check's reference slew instead. The
# derates are taken off, so that the figures are the extracted delays.
set port [get_ports scan_en]
set_input_transition 20 $port
unset_timing_derate

set data [open $report_dir/scan_enable_$corner.tsv.partial w]
puts $data [join [list session $corner shift] \t]

# SINKS

set reached {}
foreach pin [get_fanout -from $port -flat -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set buffers 0
foreach cell [get_fanout -from $port -flat -only_cells] {
  if {[string match BUF* [get_property $cell ref_name]]} {
    incr buffers
  }
}
puts $data [join [list tree $buffers [dict size $reached]] \t]

# ARRIVALS

# The port's own arrival on each edge, from the first point of a path that starts there
proc port_arrival {port edge check} {
  set paths [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    error "no $edge path from [get_full_name $port]"
  }
  get_property [lindex [get_property [lindex $paths 0] points] 0] arrival
}

set port_arrivals {}
foreach edge {rise fall} {
  foreach check {min max} {
    dict set port_arrivals $check $edge [port_arrival $port $edge $check]
  }
}
puts $data [join [list port [format %.3f [dict get $port_arrivals min rise]] [format %.3f [dict get $port_arrivals min fall]] \
  [format %.3f [dict get $port_arrivals max rise]] [format %.3f [dict get $port_arrivals max fall]]] \t]

# Each sink's earliest and latest arrival over both edges of scan_en, less the port's arrival on the same edge
proc arrival_range {pin} {
  global port_arrivals
  set early {}
  set late {}
  foreach edge {rise fall} {
    set pin_min [get_property $pin arrival_min_$edge]
    set pin_max [get_property $pin arrival_max_$edge]
    if {$pin_min eq "" || $pin_max eq "" || abs($pin_max) > 1e20 || abs($pin_min) > 1e20} {
      return {}
    }
    lappend early [expr {$pin_min - [dict get $port_arrivals min $edge]}]
    lappend late [expr {$pin_max - [dict get $port_arrivals max $edge]}]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

foreach {kind pattern} {flop SDFH* gate ICG*} {
  set cells [get_cells -filter "ref_name =~ $pattern" *]
  set pins [get_pins -of_objects $cells -filter "name == SE"]
  set earliest {1e30 -}
  set latest {-1e30 -}
  set missing 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set range [arrival_range $pin]
    if {![dict exists $reached $name] || ![llength $range]} {
      puts $data [join [list unreached $kind $name] \t]
      incr missing
      continue
    }
    lassign $range early late
    if {$early < [lindex $earliest 0]} { set earliest [list $early $name] }
    if {$late > [lindex $latest 0]} { set latest [list $late $name] }
  }
  puts $data [join [list sinks $kind [llength $cells] [llength $pins] $missing \
    [format %.3f [lindex $earliest 0]] [lindex $earliest 1] [format %.3f [lindex $latest 0]] [lindex $latest 1]] \t]
}

close $data
file rename -force $report_dir/scan_enable_$corner.tsv.partial $report_dir/scan_enable_$corner.tsv
puts "Scan enable arrivals at $corner written to $report_dir/scan_enable_$corner.tsv"
