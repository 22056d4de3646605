# LAYPNR OPTIONS

# Sourced by flow/open.tcl after flow/settings.tcl. Each entry adds laypnr's own options to a common command.
set tool_args(clock_tree_synthesis) [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]

