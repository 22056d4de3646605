# LIBRARIES

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]

# Options that only the P&R tool of the day knows come from its hook file, by command, so that the stages keep to
# the common commands.
proc tool_args {command} {
  if {[info exists ::tool_args($command)]} { return $::tool_args($command) }
  return {}
}
# Steps that only that tool has come from the same file, by name, where it defines them.
proc tool_step {name} {
  if {[info procs ::tool_step_$name] ne ""} { ::tool_step_$name }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# A stage that times several corners sets timing_corners before it sources this file; the others time SS alone.
if {![info exists timing_corners]} {
  set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
}
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set liberty_files {}
foreach corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_suffixes {
    foreach {group date} $liberty_groups {
      set file [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*] 0]
      read_liberty {*}$corner_option $file
      dict lappend liberty_files $corner $file
    }
  }
  # The SRAMs have a typical view only; the constraints derate it.
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
    dict lappend liberty_files $corner $lib_dir/$macro.lib
  }
}

# DESIGN

if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design knn_scorer
}

# CONSTRAINTS

# The functional constraints time every corner of the stage. Stages that set timing_modes to both modes also time
# the shift constraints, in scenes of their own. A second call after the clock tree is built counts the port
# delays from the registers' mean clock arrival.
if {![info exists timing_modes]} {
  set timing_modes {func}
}
proc read_constraints {} {
  global timing_modes timing_corners liberty_files
  read_sdc -mode func $::env(SDC_FILE)
  if {"shift" ni $timing_modes} return
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {[llength [get_scenes -modes shift]] == 0} {
    foreach corner $timing_corners {
      define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
    }
  }
  set_mode func
}
read_constraints

# WIRES

# The platform gives M8 and M9 no resistance, which stops the power grid analysis: these are the values of its
# extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(DB_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
lassign [split $signal_layers -] signal_bottom signal_top

# PARASITICS

# Extracts the routed database into STEM.spef and reads it back. OpenROAD's extractor reads a DEF of the database,
# written beside it as STEM.extract.def.
proc extract_routed {stem} {
  if {$::signoff_extraction} {
    write_def $stem.extract.def
    exec env EXTRACT_DEF=$stem.extract.def EXTRACT_SPEF=$stem.spef \
      openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& $stem.extract.log
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $stem.spef
  }
  read_spef $stem.spef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* SDFL* TIE*}
