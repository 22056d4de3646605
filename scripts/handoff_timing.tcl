# Run by OpenSTA, one corner and mode a session: sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl
# with LAYOUT_NETLIST, LAYOUT_SPEF, SDC_FILE, CORNER, MODE and REPORT_DIR in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST LAYOUT_SPEF SDC_FILE CORNER MODE REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set session ${corner}_$mode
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

set data [open $report_dir/$session.tsv.partial w]
puts $data [join [list session $corner $mode] \t]
foreach {stage pattern} $stage_registers {
  puts $data [join [list pattern $stage $pattern] \t]
}
puts $data [join [concat macros $macro_masters] \t]

# STAGE SLACK

# The stage table is a setup figure of the functional mode, so it is taken at the slow corner alone.
if {$corner eq "SS" && $mode eq "func"} {
  set report_stage handoff
  if {[catch {source [file join [file dirname [info script]] .. flow stage_slack.tcl]} message]} {
    puts $data [join [list stage_error $message] \t]
  } else {
    foreach {stage pattern} $stage_registers {
      lassign [dict get $stage_table $stage] slack endpoint count
      puts $data [join [list stage $stage $count [format %.3f $slack] $endpoint] \t]
    }
    puts $data [join [list stage_limit $stage_balance_limit $balanced_stages] \t]
  }
}

# SRAM CLOCKING

# Arrivals are taken midway between early and late, as in the layout checks, so that the derates do not count as
# skew. Registers that drive an SRAM input, and those that capture its read data, are found by tracing the netlist.
proc midpoint {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    return [list nan 0]
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [midpoint $pin]}]
  }
  list [format %.3f [expr {$total / [llength $pins]}]] [llength $pins]
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

if {$mode eq "func"} {
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set srams {}
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] in $macro_masters} {
      dict set srams [get_full_name $cell] $cell
    }
  }
  foreach name [lsort -dictionary [dict keys $srams]] {
    set sram [dict get $srams $name]
    set clock_pin [dict get $clock_pin_of $name]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != $macro_clock_pin"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]

    set drivers {}
    set driver_ports 0
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_property $pin is_port]} {
        incr driver_ports
      } else {
        lappend drivers $pin
      }
    }
    set captures {}
    set capture_ports 0
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      if {[get_property $pin is_port]} {
        incr capture_ports
        continue
      }
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $clock_pin_of $owner]} {
        error "$name: read data reach [get_full_name $pin], which is not a register"
      }
      lappend captures [dict get $clock_pin_of $owner]
    }
    set captures [lsort -unique $captures]

    puts $data [join [concat [list sram $name [format %.3f [midpoint $clock_pin]]] \
      [mean_arrival $drivers] $driver_ports [mean_arrival $captures] $capture_ports \
      [worst_slack -path_delay max -to $inputs] [worst_slack -path_delay min -to $inputs] \
      [worst_slack -path_delay max -from $clock_pin] [worst_slack -path_delay min -from $clock_pin]] \t]
  }
}

# WORST PATHS

# Setup is reported at the slow corner and hold at the fast one, each with the clock paths expanded and wire and
# cell delays on lines of their own.
set check [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {input_pins} -digits 3 > $report_dir/${session}_paths.rpt
puts $data [join [list paths $check ${session}_paths.rpt] \t]

close $data
file rename -force $report_dir/$session.tsv.partial $report_dir/$session.tsv
puts "Hand-off timing at $corner ($mode) written to $report_dir/$session.tsv"
