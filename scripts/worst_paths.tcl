# Run by OpenSTA: the ten worst setup endpoints at SS on the first of SPEF_FILES, and the slack at the same
# endpoints on each of them. LAYOUT_NETLIST, SPEF_FILES, SDC_FILE and REPORT in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST SPEF_FILES SDC_FILE REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach spef $::env(SPEF_FILES) {
  if {![file exists $spef]} {
    puts "FAIL setup: no parasitics $spef"
    exit 1
  }
}

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_suffixes {
  foreach {group date} $liberty_groups {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design knn_scorer

set ends {}
array set slacks {}
foreach spef $::env(SPEF_FILES) {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {![llength $ends]} {
    set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
    foreach path [lrange $paths 0 9] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] 0]
    lappend slacks($end) [get_property $path slack]
  }
}

set report [open $::env(REPORT) w]
puts $report "# setup slack at SS (ps) on: $::env(SPEF_FILES)"
foreach end $ends {
  set line [format "%-56s" [string map {\\ {}} $end]]
  foreach slack $slacks($end) {
    append line [format " %8.1f" $slack]
  }
  puts $report $line
}
close $report
puts "Worst paths: [llength $ends] endpoints on [llength $::env(SPEF_FILES)] parasitics in $::env(REPORT)"
