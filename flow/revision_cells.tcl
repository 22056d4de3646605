# REVISION TIE CELLS

# Each revision bit has a high and a low tie cell, and one of them drives the gate of the read data logic that reads
# the bit. Once the timing-driven placement has placed that gate, the pair is placed FIRM side by side beside it.
# Another value then takes only a short reroute of the bit's net to the other cell of the pair.
set revision_pairs {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_regport\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$} $name -> bit side]} {
    dict set revision_pairs $bit $side $inst
  }
}
if {[dict size $revision_pairs] != 8} {
  error "found the tie cells of [dict size $revision_pairs] revision bits, not 8"
}

dict for {bit pair} [lsort -stride 2 -integer -index 0 $revision_pairs] {
  if {[dict size $pair] != 2} {
    error "revision bit $bit does not have both tie cells"
  }
  set driven {}
  foreach side {high low} {
    set net [[[dict get $pair $side] findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend driven $side $net
        break
      }
    }
  }
  if {[llength $driven] != 2} {
    error "revision bit $bit is read from [expr {[llength $driven] / 2}] tie cells, not one"
  }
  lassign $driven side net
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend readers [$iterm getInst] }
  }
  set xs [lmap inst $readers { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $readers { lindex [$inst getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  place_row [list [dict get $pair high] [dict get $pair low]] $x $y
  foreach inst [dict values $pair] { $inst setDoNotTouch 1 }
  $net setDoNotTouch 1
  lassign [[dict get $pair high] getLocation] px py
  puts [format "Revision: bit %d from the %s tie cell, pair at (%.3f, %.3f) beside %s" $bit $side \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [join [lmap inst $readers { $inst getName }] ", "]]
}
