# Run by OpenSTA, one session a corner: the FLAGGED paths of the metal-only ECO, and the worst setup paths at SS for
# a comparison of parasitics. LAYOUT_NETLIST, SPEF_FILES (one or more, compared in turn), SDC_FILE, CORNER and
# REPORT in the environment.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST SPEF_FILES SDC_FILE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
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
set report [open $::env(REPORT) w]
set worst_ends {}

foreach spef $::env(SPEF_FILES) {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  puts $report "PARASITICS $spef"

  # FLAGGED PATHS

  # Into and out of every spare flop that the fix took, and into the read data register of bit 17
  set ends [get_pins {spare_*_flop/D u_regport.g_read_data[4].data[1]$_DFF_P_/D}]
  set starts [get_pins spare_*_flop/CLK]
  foreach {label args} [list into [list -to $ends] from [list -from $starts]] {
    foreach check {max min} {
      foreach path [find_timing_paths -path_delay $check {*}$args -group_path_count 100 -endpoint_path_count 1 \
          -sort_by_slack -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$label eq "from" && ![string match spare_*_flop* $start]} continue
        puts $report [format "FLAGGED %s %s %s %8.1f %s -> %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
          $label $slack $start $end]
      }
    }
  }

  # WORST PATHS

  # The ten worst setup endpoints on the first parasitics, and the slack at the same endpoints on each of them
  if {![llength $worst_ends]} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 9] {
      lappend worst_ends [get_full_name [get_property $path endpoint]]
    }
  }
  foreach end $worst_ends {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] 0]
    puts $report [format "WORST %s setup %8.1f %s -> %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $end]
  }
}
close $report
puts "ECO timing at $corner written to $::env(REPORT)"
