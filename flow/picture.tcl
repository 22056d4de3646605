# Run by OpenROAD offscreen: a PNG of a placed or routed DEF.
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Layers named in PICTURE_LAYERS are drawn; the others are hidden.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" [expr {$layer in $shown}]]
}
lappend options -display_option {Instances/Physical/* false}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] {*}$options $::env(PICTURE_PNG)
