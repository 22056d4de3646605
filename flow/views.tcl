# Run once for each mode and corner (MODE set to func or shift, VIEW to SS, TT or FF) for its timing model, and once
# for each mode with VIEW set to abstract for the integrator's constraints. The functional abstract run also writes
# the LEF.

set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not '$mode'"
}
set view $::env(VIEW)
if {$view eq "abstract"} {
  set timing_corners {SS TT FF}
} elseif {$view in {SS TT FF}} {
  set timing_corners [list $view]
} else {
  error "VIEW must be SS, TT, FF or abstract, not '$view'"
}

# A model session reads the constraints of its own mode alone, as SDC_FILE, because with one corner loaded a second
# mode takes over the only scene. The shift abstract run reads both modes, and the shift scenes are named shift_SS
# and so on.
if {$mode eq "shift" && $view eq "abstract"} {
  set timing_modes {func shift}
}
source [file join [file dirname [info script]] open.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# PARASITICS AND CONSTRAINTS

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_constraints

# Plain or gzip-packed text
proc read_text {path} {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Scene of a mode at a corner, as open.tcl names them
proc mode_scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# TIMING MODEL

# One corner is loaded, so every arc of the model is timed at that corner alone. The constraints are a copy
# without the port drivers, because the model would count the clock driver's delay into every arc.
if {$view ne "abstract"} {
  set library [expr {$mode eq "func" ? "knn_scorer_$view" : "knn_scorer_${mode}_$view"}]
  set model_file $views_dir/$library.lib
  write_timing_model -library_name $library -cell_name knn_scorer $model_file.partial

  # The model carries the nominal voltage and temperature only. The cell libraries' operating conditions are
  # added, so that a tool that picks a library by its conditions finds this one. The comment names the mode, since
  # nothing else in the file does.
  set cell_library [read_text [lindex [dict get $liberty_files $view] 0]]
  if {![regexp {operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{[^\}]*\}} $cell_library conditions name]} {
    error "no operating_conditions in the $view cell library"
  }
  set model [read_text $model_file.partial]
  set inserted "\n  $conditions\n  default_operating_conditions : $name;\n"
  if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1$inserted" model] != 1} {
    error "no nom_voltage in the model of $view"
  }
  if {[regsub {\n(\s*)comment\s*:\s*"";} $model "\n\\1comment : \"mode $mode\";" model] != 1} {
    error "no empty comment in the model of $view"
  }
  write_text $model_file $model
  file delete $model_file.partial
  puts "Views: $model_file with $name, mode $mode"
  exit
}

# INTEGRATOR CONSTRAINTS

# The committed constraints find their port reference registers with the sign-off helper at every read. The copy
# for the integrator names the registers found here, with all three corners loaded, so that it reads without the
# helper. It propagates the clocks itself, as the helper does. Constraints without the helper are copied as they
# are.
set committed_file [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set constraints [read_text $committed_file]
set helper "source /opt/signoff/sdc.tcl\n"
set calls [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $constraints]]
set sourced [expr {[string first $helper $constraints] >= 0}]
if {[llength $calls] && !$sourced} {
  error "$committed_file calls at_mean_arrival without sourcing the sign-off helper"
}
if {$sourced && ![llength $calls]} {
  error "$committed_file sources the sign-off helper but has no at_mean_arrival"
}
if {[regexp {mean_clock_arrival} $constraints]} {
  error "$committed_file calls mean_clock_arrival, which the copy can't resolve"
}
set note "# Reference registers, nearest the mean clock arrival at SS, TT and FF on the routed layout with the port\n"
append note "# drivers above, and that mean at each corner:\n"
set_mode $mode
foreach call $calls {
  regexp {at_mean_arrival (\w+)} $call -> clock
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock: the clock tree is not seen"
  }
  set pin_name [get_full_name [lindex $words $at+1]]
  set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
  set constraints [string map [list $call $resolved] $constraints]
  set means [lmap corner $timing_corners { format %.1f [mean_clock_arrival $clock [mode_scene $mode $corner]] }]
  append note [format "#   %-5s %s ps  %s\n" $clock [join $means " / "] $pin_name]
  puts "Views: $mode $clock from $pin_name, mean arrival [join $means { / }] ps at [join $timing_corners { / }]"
}
if {$sourced} {
  append note "set_propagated_clock \[all_clocks\]\n"
  set constraints [string map [list $helper $note] $constraints]
}
set sdc_file [expr {$mode eq "func" ? "$views_dir/knn_scorer.sdc" : "$views_dir/knn_scorer_$mode.sdc"}]
write_text $sdc_file.partial $constraints

# The copy is read back as a mode of its own and must time the block as the committed constraints do, corner by
# corner.
set copy_mode [expr {$mode eq "func" ? "integrator" : "integrator_$mode"}]
read_sdc -mode $copy_mode $sdc_file.partial
foreach corner $timing_corners {
  define_scene ${copy_mode}_$corner -mode $copy_mode -liberty [dict get $liberty_files $corner]
}
read_spef $::env(SPEF_FILE)
set differ 0
foreach corner $timing_corners {
  set scene [mode_scene $mode $corner]
  set committed [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  set copy [list [sta::worst_slack -max -scene ${copy_mode}_$corner] [sta::worst_slack -min -scene ${copy_mode}_$corner]]
  puts [format "Views: %s %s setup and hold slack %.2f and %.2f ps, from the copy %.2f and %.2f ps" $mode $corner \
    {*}$committed {*}$copy]
  foreach a $committed b $copy {
    if {abs($a - $b) > 0.05} { set differ 1 }
  }
}
if {$differ} {
  error "the integrator's $mode constraints time the block differently"
}
file rename -force $sdc_file.partial $sdc_file
puts "Views: $sdc_file"

# ABSTRACT

# Every layer that the block uses is blocked over the whole die, so that the top reaches the pins at the edge and
# routes over the block only on layers it leaves free.
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/knn_scorer.lef
  puts "Views: $views_dir/knn_scorer.lef"
}
