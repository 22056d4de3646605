# LAYPNR OPTIONS

# Sourced by flow/open.tcl after flow/settings.tcl. Each entry adds laypnr's own options to a common command.
set tool_args(clock_tree_synthesis) [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]

# Evens out the routed clock trees to the flow's skew bound, rerouting and extracting the nets that it changes.
proc tool_step_routed_clock_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
