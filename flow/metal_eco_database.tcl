# The spliced DEF of the ECO as a database, for the stage that times and reports it.
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(ECO_DIR)/final.def
write_db $::env(ECO_DIR)/final.odb
