# SCAN ENABLE TREE

# Built on the final global placement, so that each buffer stands among its own sinks. Sinks are taken in a column
# snake whose cells hold about one group each, and grouped, one buffer a group, level by level, up to the port.
unset_dont_touch [get_nets scan_en]
set sinks {}
set scan_enable [$block findNet scan_en]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set buffers 0
set tree {}
while {[llength $sinks] > $scan_enable_fanout} {
  set by_inst {}
  foreach iterm $sinks { dict lappend by_inst [$iterm getInst] $iterm }
  set ordered {}
  set core_box [$block getCoreArea]
  set width [expr {int(sqrt(double([$core_box dx]) * [$core_box dy] * $scan_enable_fanout / [llength $sinks]))}]
  foreach inst [column_snake [dict keys $by_inst] $width] {
    lappend ordered {*}[dict get $by_inst $inst]
  }
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buf_${level}_$buffers]
    set net [odb::dbNet_create $block scan_en_net_${level}_$buffers]
    set xs [lmap pin $group { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $group { lindex [center [$pin getInst]] 1 }]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend tree $buffer
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set sinks $next
  incr level
}
# The tree is kept as built: repairs would otherwise take out buffers on a net that is constant
# in the function mode.
foreach buffer $tree { $buffer setDoNotTouch 1 }
set_dont_touch [get_nets scan_en]
global_connect
puts "Scan stitch: scan_en tree of $buffers buffers in $level levels"
