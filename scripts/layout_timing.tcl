# Run by OpenSTA, one corner a session: sta -no_init -no_splash -exit scripts/layout_timing.tcl
# with LAYOUT_NETLIST, LAYOUT_SPEF, SDC_FILE, CORNER and REPORT_DIR in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_NETLIST LAYOUT_SPEF SDC_FILE CORNER REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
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

set failed 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failed }
}

# CLOCKS

# Each register's clock arrival is taken midway between its early and late arrival, so that the derates do not
# count as skew. SRAM clock pins are reported beside the registers and not held to the skew limit.
set summary [open $report_dir/clocks_$corner.rpt w]
puts $summary [format "%-5s %-6s %9s %9s %9s %9s %9s %9s" Clock Corner Registers Earliest Mean Latest Skew "Slew(max)"]
foreach clock {clk aclk} {
  set arrivals {}
  set macro_arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      verdict clocks.$clock.$corner 0 "no clock arrival at [get_full_name $pin]"
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      lappend macro_arrivals $arrival
    } elseif {[string match SDFH* $master]} {
      lappend arrivals $arrival
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {![llength $arrivals]} {
    verdict clocks.$clock.$corner 0 "no register is clocked by $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts $summary [format "%-5s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $arrivals] $earliest $mean \
    $latest $skew $slew]
  set sram_text ""
  if {[llength $macro_arrivals]} {
    set sram_text [format ", SRAMs %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_arrivals] \
      [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  verdict clocks.$clock.$corner [expr {$skew <= $clock_skew_limit}] [format \
    "%d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps (limit %.0f), clock slew up to %.1f ps%s" \
    [llength $arrivals] $earliest $latest $mean $skew $clock_skew_limit $slew $sram_text]
}
close $summary

# STAGE SLACK

# The stage table is a setup figure, so it is taken at the slow corner alone.
if {$corner eq "SS"} {
  set report_stage final
  if {[catch {source [file join [file dirname [info script]] .. flow stage_slack.tcl]} message]} {
    verdict stages.spread 0 $message
  } else {
    verdict stages.spread [expr {$spread <= $stage_balance_limit}] \
      [format "%.1f ps over %s (limit %.0f ps)" $spread [join $balanced_stages ", "] $stage_balance_limit]
  }
}

puts "Layout timing at $corner: [expr {$failed ? "$failed checks failed" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
