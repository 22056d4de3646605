set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

# FILL

# Decap cells first, largest to smallest, then plain fillers down to one site, so every row is filled.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# The decaps carry M1 shapes of their own, so the router checks and mends the wires around them.
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc $::env(RESULTS_DIR)/reports/8_finish_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/reports/8_finish_antenna.rpt

# SAVE

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(RESULTS_DIR)/final.v

# The GDS merge reads the same LEF files as this stage, and the cells' own layouts.
set stream_inputs [open $::env(RESULTS_DIR)/final.stream w]
puts $stream_inputs "tech $layer_map_file"
puts $stream_inputs "lef $platform_dir/lef/asap7_tech_1x_201209.lef"
foreach vt $vt_suffixes {
  puts $stream_inputs "lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
}
foreach macro $macro_masters {
  puts $stream_inputs "lef $platform_dir/lef/$macro.lef"
}
foreach file $cell_gds_files {
  puts $stream_inputs "gds $platform_dir/gds/$file"
}
foreach macro $macro_masters {
  puts $stream_inputs "black_box $macro"
}
close $stream_inputs

# REPORTS

extract_routed $::env(RESULTS_DIR)/final
set ::clock_tree_built 1
read_constraints
set report_stage 8_finish
source [file join [file dirname [info script]] reports.tcl]
