source [file join [file dirname [info script]] open.tcl]

proc strap {grid layer settings args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset] {*}$args
}

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $strap_m8
strap core M9 $strap_m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Tighter cut pitches break the via spacing rules of V6, V7 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# SRAM GRID

# The SRAMs bring their supplies as M4 stripes across the whole macro: M5 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
strap sram M5 $macro_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SAVE

write_db $::env(RESULTS_DIR)/2_power_grid.odb
write_def $::env(RESULTS_DIR)/2_power_grid.def
