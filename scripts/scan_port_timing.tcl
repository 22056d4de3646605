# Run by OpenSTA, one corner a session: sta -no_init -no_splash -exit scripts/scan_port_timing.tcl
# with VIEWS_NETLIST, VIEWS_SPEF, VIEWS_SDC and CORNER in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan_ports: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)

# DESIGN

# The delivered netlist, parasitics and shift constraints, with the kit's libraries of one corner, as the views'
# own read-back loads them.
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_suffixes {
  foreach {group date} $liberty_groups {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design knn_scorer
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# SCAN PORT PATHS

# Each scan input must reach a register check, and each scan output must be reached from a register, in setup and
# in hold. A path that only the unconstrained search finds has no check, which is what an untimed clock gate leaves.
proc worst_path {direction port check} {
  set found [find_timing_paths $direction $port -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $found]} {
    set path [lindex $found 0]
    set slack [get_property $path slack]
    if {$slack ne "" && [string is double $slack] && abs($slack) < 1e20} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      return [list timed [format %.1f $slack] $start $end]
    }
  }
  set loose [find_timing_paths $direction $port -path_delay $check -group_path_count 1 -unconstrained]
  if {[llength $loose]} {
    return [list unconstrained - - -]
  }
  return [list "no path" - - -]
}

set ports {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend ports [list scan_in\[$bit\] -from] [list scan_out\[$bit\] -to]
}
lappend ports {scan_en -from}

set untimed {}
set worst_setup 1e30
set worst_hold 1e30
foreach entry $ports {
  lassign $entry name direction
  set port [get_ports $name]
  if {![llength $port]} {
    puts "FAIL scan_ports.$corner: no port $name"
    exit 1
  }
  foreach check {max min} kind {setup hold} {
    lassign [worst_path $direction $port $check] state slack start end
    puts [format "Scan port %-11s %-5s %-13s %9s ps  %s -> %s" $name $kind $state $slack $start $end]
    if {$state ne "timed"} {
      lappend untimed "$name $kind ($state)"
    } elseif {$kind eq "setup"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
}

set summary [format "%d ports at %s, worst setup %.1f ps, worst hold %.1f ps" [llength $ports] $corner $worst_setup \
  $worst_hold]
if {[llength $untimed]} {
  puts "FAIL scan_ports.$corner: [llength $untimed] untimed: [join $untimed {, }]"
  exit 1
}
puts "PASS scan_ports.$corner: every scan port timed in setup and hold, $summary"
