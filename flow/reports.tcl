# Sourced by a stage after its parasitics are estimated, with report_stage set.

set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

# SUMMARY

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "Timing %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $report_stage $worst $total $hold]
if {[llength [get_scenes]] > 1} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "Timing %s %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" \
      $report_stage $name [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
}

report_checks -path_delay max -group_path_count 10 -format end > $report_dir/${report_stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/${report_stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/${report_stage}_hold_ends.rpt

# STAGE SLACK

source [file join [file dirname [info script]] stage_slack.tcl]
