# A scratch session that routes only the nets that the ECO touched. Every other net is made special, with its
# wires as special wires, so that the router sees them as fixed shapes and can move none of them. The touched nets'
# new wiring is then spliced into the edited DEF, in which every other net is still as it was.
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(ECO_DIR)/1_edit.def

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# TOUCHED NETS

set touched {}
set handle [open $eco_dir/touched_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  dict set touched [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Shapes of a net's wire as special wires of the same net
proc hold_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set count 0
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# HELD AND EXTENDED NETS

# A held net becomes special, so the router routes none of it. An extended net keeps its old wire as special
# shapes of its own, and in this session only its pin nearest to the new pins stays on it with them, so that the
# router draws just the branch. The branch is appended to the old wire in the splice.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $touched $name]} {
    set entry [dict get $touched $name]
    dict unset touched $name
    if {[lindex $entry 0] ne "extended"} {
      if {[$net getWire] ne "NULL"} {
        error "touched net $name still has wires"
      }
      continue
    }
    puts "ECO route: $name keeps its wire and gains [lrange $entry 1 end]"
    continue
  }
  if {[$net getWire] eq "NULL"} continue
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
if {[dict size $touched]} {
  error "touched nets not in the layout: [dict keys $touched]"
}
puts "ECO route: $held nets held as special shapes, $shapes shapes in all"

# ROUTE

# Both routers keep to the layers of the fix. Every net that the fix extends has its old wires in those layers too,
# since the router rips up a wire that runs outside them.
set top_layer $::env(ECO_TOP_LAYER)
lassign [split $signal_layers -] signal_bottom
set_routing_layers -signal $signal_bottom-$top_layer
global_route -verbose -congestion_report_file $eco_dir/2_route_congestion.rpt
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $top_layer \
  -output_drc $eco_dir/2_route_drc.rpt -verbose 1

write_def $eco_dir/2_route_scratch.def
