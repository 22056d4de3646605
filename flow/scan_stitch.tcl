set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Boustrophedon order: bands of the given height, taken left to right and right to left in turn.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Column snake: strips of the given width, taken bottom to top and top to bottom in turn.
proc column_snake {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {int($x / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The band height that makes a serpentine shortest for flops spread evenly over their bounding box.
proc band_height {insts} {
  set xs [lmap inst $insts { lindex [center $inst] 0 }]
  set ys [lmap inst $insts { lindex [center $inst] 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set site [[lindex [$::block getRows] 0] getSite]
  expr {max([$site getHeight], int(sqrt(2.0 * $width * $height / [llength $insts])))}
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS

# Trace a pin back through buffers and inverters, and through clock gates where asked, to an input port.
proc port_behind {iterm {through_gates 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set domain_flops [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [port_behind [$inst findITerm CLK] 1]
  if {![dict exists $domain_flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor aclk"
  }
  dict lappend domain_flops $port $inst
}

# CHAIN ORDER

# The clk flops are cut into vertical strips of equal count, one chain each, and every chain runs as a serpentine.
set core_flops [lsort -integer -index 0 [lmap inst [dict get $domain_flops clk] { list [lindex [center $inst] 0] $inst }]]
set core_flops [lmap item $core_flops { lindex $item 1 }]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  set strip [lrange $core_flops $first $last]
  lappend chains [serpentine $strip [band_height $strip]]
}
set register_flops [dict get $domain_flops aclk]
lappend chains [serpentine $register_flops [band_height $register_flops]]

# A chain must not end on the first stage behind an input port (a reset synchronizer), so such a flop moves ahead.
set chains [lmap chain $chains {
  for {set turn 0} {$turn < [llength $chain] && [port_behind [[lindex $chain end] findITerm D]] ne ""} {incr turn} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set chain
}]

# STITCH

set order_file [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $order_file "chain,position,instance,clock,inversions"
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr position
    set clock [expr {$index < $scan_chains_core ? "clk" : "aclk"}]
    puts $order_file "$index,[expr {$position - 1}],[string map {\\ {}} [$inst getName]],$clock,$position"
  }

  # scan_out is tied low in the netlist: the port moves to the last flop, and an unloaded tie cell goes.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loaded 0
    foreach pin [$tie_net getITerms] {
      if {[$pin isInputSignal]} { set loaded 1 }
    }
    if {!$loaded} {
      foreach pin [$tie_net getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "Scan stitch: chain %d on %s, %d flops" $index [expr {$index < $scan_chains_core ? "clk" : "aclk"}] [llength $chain]]
  incr index
}
close $order_file
