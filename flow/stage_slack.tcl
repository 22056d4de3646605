# Worst setup slack of the paths that end at each pipeline stage's registers.

set stage_table {}
foreach pin [all_registers -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![string match */D $name]} continue
  foreach {stage pattern} $stage_registers {
    if {[regexp $pattern $name]} {
      set slack [get_property $pin slack_max]
      if {![dict exists $stage_table $stage] || $slack < [lindex [dict get $stage_table $stage] 0]} {
        dict set stage_table $stage [list $slack $name [expr {[dict exists $stage_table $stage] ? [lindex [dict get $stage_table $stage] 2] + 1 : 1}]]
      } else {
        dict set stage_table $stage [lreplace [dict get $stage_table $stage] 2 2 [expr {[lindex [dict get $stage_table $stage] 2] + 1}]]
      }
      break
    }
  }
}

set table_file [open $report_dir/${report_stage}_stage_slack.rpt w]
set line [format "%-6s %9s %10s  %s" Stage Endpoints "Slack(ps)" "Worst endpoint"]
puts $line
puts $table_file $line
set arithmetic {}
foreach {stage pattern} $stage_registers {
  if {![dict exists $stage_table $stage]} {
    close $table_file
    error "stage $stage: no register matches $pattern"
  }
  lassign [dict get $stage_table $stage] slack endpoint count
  set line [format "%-6s %9d %10.1f  %s" $stage $count $slack $endpoint]
  puts $line
  puts $table_file $line
  if {$stage in $balanced_stages} { lappend arithmetic $slack }
}
set spread [expr {[tcl::mathfunc::max {*}$arithmetic] - [tcl::mathfunc::min {*}$arithmetic]}]
set line [format "Spread over %s: %.1f ps (limit %.0f ps)" [join $balanced_stages ", "] $spread $stage_balance_limit]
puts $line
puts $table_file $line
close $table_file
