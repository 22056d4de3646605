# Run once for each corner (VIEW set to SS, TT or FF) for its timing model, and once with VIEW set to abstract for
# the LEF and the integrator's constraints.

set view $::env(VIEW)
if {$view eq "abstract"} {
  set timing_corners {SS TT FF}
} elseif {$view in {SS TT FF}} {
  set timing_corners [list $view]
} else {
  error "VIEW must be SS, TT, FF or abstract, not '$view'"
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

# TIMING MODEL

# One corner is loaded, so every arc of the model is timed at that corner alone. The constraints are a copy
# without the port drivers, because the model would count the clock driver's delay into every arc.
if {$view ne "abstract"} {
  set library knn_scorer_$view
  set model_file $views_dir/$library.lib
  write_timing_model -library_name $library -cell_name knn_scorer $model_file.partial

  # The model carries the nominal voltage and temperature only. The cell libraries' operating conditions are
  # added, so that a tool that picks a library by its conditions finds this one.
  set cell_library [read_text [lindex [dict get $liberty_files $view] 0]]
  if {![regexp {operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{[^\}]*\}} $cell_library conditions name]} {
    error "no operating_conditions in the $view cell library"
  }
  set model [read_text $model_file.partial]
  set inserted "\n  $conditions\n  default_operating_conditions : $name;\n"
  if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1$inserted" model] != 1} {
    error "no nom_voltage in the model of $view"
  }
  write_text $model_file $model
  file delete $model_file.partial
  puts "Views: $model_file with $name"
  exit
}

# INTEGRATOR CONSTRAINTS

# The committed constraints find their port reference registers with the sign-off helper at every read. The copy
# for the integrator names the registers found here, with all three corners loaded, so that it reads without the
# helper. It propagates the clocks itself, as the helper does.
set constraints [read_text $::env(FUNC_SDC_FILE)]
set helper "source /opt/signoff/sdc.tcl\n"
if {[string first $helper $constraints] < 0} {
  error "$::env(FUNC_SDC_FILE) does not source the sign-off helper"
}
set note "# Reference registers, nearest the mean clock arrival at SS, TT and FF on the routed layout with the port\n"
append note "# drivers above, and that mean at each corner:\n"
set calls [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $constraints]]
if {![llength $calls]} {
  error "$::env(FUNC_SDC_FILE) has no at_mean_arrival"
}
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
  set means [lmap corner $timing_corners { format %.1f [mean_clock_arrival $clock $corner] }]
  append note [format "#   %-5s %s ps  %s\n" $clock [join $means " / "] $pin_name]
  puts "Views: $clock from $pin_name, mean arrival [join $means { / }] ps at [join $timing_corners { / }]"
}
append note "set_propagated_clock \[all_clocks\]\n"
set constraints [string map [list $helper $note] $constraints]
set sdc_file $views_dir/knn_scorer.sdc
write_text $sdc_file.partial $constraints

# The copy is read back as a mode of its own and must time the block as the committed constraints do, corner by
# corner.
read_sdc -mode integrator $sdc_file.partial
foreach corner $timing_corners {
  define_scene integrator_$corner -mode integrator -liberty [dict get $liberty_files $corner]
}
read_spef $::env(SPEF_FILE)
set differ 0
foreach corner $timing_corners {
  set committed [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  set copy [list [sta::worst_slack -max -scene integrator_$corner] [sta::worst_slack -min -scene integrator_$corner]]
  puts [format "Views: %s setup and hold slack %.1f and %.1f ps, from the copy %.1f and %.1f ps" $corner {*}$committed \
    {*}$copy]
  foreach a $committed b $copy {
    if {abs($a - $b) > 0.05} { set differ 1 }
  }
}
if {$differ} {
  error "the integrator's constraints time the block differently"
}
file rename -force $sdc_file.partial $sdc_file

# ABSTRACT

# Every layer that the block uses is blocked over the whole die, so that the top reaches the pins at the edge and
# routes over the block only on layers it leaves free.
write_abstract_lef -bloat_occupied_layers $views_dir/knn_scorer.lef
puts "Views: $views_dir/knn_scorer.lef"
