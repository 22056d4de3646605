# Parasitics of a routed DEF by OpenROAD's extractor, set up as sign-off sets it up. On the layout of release 1.1
# the router's own extraction read the worst setup path 5.8 ps worse than sign-off, and this one agrees with it.
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC settings give them in kilohms, and the
# extractor takes ohms on the layer.
set handle [open $platform_dir/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $handle]]
close $handle
if {[llength $cuts] != 24} {
  error "expected 8 via resistances in $platform_dir/setRC.tcl, found [expr {[llength $cuts] / 3}]"
}
foreach {line layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
