set timing_corners {SS}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# BASE LAYOUT

# The fix is made on the released base layers, so the base layout must be the released one, byte for byte.
set digest_file $::env(ECO_BASE_DIGEST)
set wanted [lindex [split [string trim [read [set handle [open $digest_file]]]]] 0]
close $handle
set found [lindex [exec sha256sum $::env(ECO_BASE_DEF)] 0]
if {$found ne $wanted} {
  error "the base layout $::env(ECO_BASE_DEF) has digest $found, not the released $wanted of $digest_file"
}
puts "ECO: base layout digest $found, as released"

# Instances and nets by their names without the escapes of the database
set inst_of {}
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ ""} [$inst getName]] $inst
}
set net_of {}
foreach net [$block getNets] {
  dict set net_of [string map {\\ ""} [$net getName]] $net
}

# CHANGE LIST

# Only the last column, the purpose, can hold a quoted comma, and it is not read here.
set rows {}
set handle [open $::env(ECO_CHANGES)]
set header {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {$header eq ""} {
    set header [lrange $fields 0 end-1]
    continue
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  lappend rows $row
}
close $handle

# Every spare named is checked to be the one listed, at its place, before anything changes.
set used {}
set changes {}
set renames {}
foreach row $rows {
  if {[dict get $row action] eq "rename"} {
    set old_net [dict get $row old_net]
    if {![dict exists $net_of $old_net] || [dict exists $net_of [dict get $row new_net]]} {
      error "net $old_net cannot be renamed [dict get $row new_net]"
    }
    lappend renames [list $old_net [dict get $row new_net]]
    continue
  }
  set name [dict get $row instance]
  if {![dict exists $inst_of $name]} {
    error "no instance $name"
  }
  set inst [dict get $inst_of $name]
  switch [dict get $row action] {
    use {
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      if {$master ne [dict get $row master] || abs($x - round([dict get $row x_um] * $dbu)) > 1
          || abs($y - round([dict get $row y_um] * $dbu)) > 1} {
        error "$name is a $master at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]), not as listed"
      }
      lappend used $name
    }
    connect {
      set iterm [$inst findITerm [dict get $row pin]]
      if {$iterm eq "NULL"} {
        error "$name has no pin [dict get $row pin]"
      }
      set net [$iterm getNet]
      set current [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
      if {$current ne [dict get $row old_net]} {
        error "$name [dict get $row pin] is on '$current', not on '[dict get $row old_net]' as listed"
      }
      lappend changes [list $iterm [dict get $row old_net] [dict get $row new_net]]
    }
    default {
      error "unknown action [dict get $row action] for $name"
    }
  }
}

# RENAME

# A net renamed keeps its pins and wires, and is found by its new name from here on. The database holds bus brackets
# of a name escaped, as synthesis wrote them.
foreach rename $renames {
  lassign $rename old_net new_net
  set net [dict get $net_of $old_net]
  $net rename [string map [list "\[" "\\\[" "\]" "\\\]"] $new_net]
  dict unset net_of $old_net
  dict set net_of $new_net $net
}

# CUT AND CONNECT

# All pins are cut first, then connected, so that two cells can trade nets. The spares, the revision cells and
# their tie nets are dont_touch, which guards them against repair and also against these edits, so the flag is
# lifted for the edit and set again after it.
set guarded {}
foreach change $changes {
  lassign $change iterm old_net new_net
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set guarded $inst 1
  }
  foreach name [list $old_net $new_net] {
    if {$name ne "" && [dict exists $net_of $name] && [[dict get $net_of $name] isDoNotTouch]} {
      [dict get $net_of $name] setDoNotTouch 0
      dict set guarded [dict get $net_of $name] 1
    }
  }
}

# A net that loses a pin is cut and routed again whole. A net that only gains pins keeps its wires, and the next
# stage routes a branch from it to each new pin. A new net is routed whole.
set before {}
foreach change $changes {
  lassign $change iterm old_net new_net
  foreach name [list $old_net $new_net] {
    if {$name ne "" && [dict exists $net_of $name]} {
      dict set before $name 1
    }
  }
}
set kind {}
set added {}
foreach change $changes {
  lassign $change iterm old_net new_net
  if {$old_net ne ""} {
    $iterm disconnect
    dict set kind $old_net cut
  }
}
set created 0
foreach change $changes {
  lassign $change iterm old_net new_net
  if {$new_net eq ""} continue
  if {![dict exists $net_of $new_net]} {
    dict set net_of $new_net [odb::dbNet_create $block $new_net]
    incr created
  }
  $iterm connect [dict get $net_of $new_net]
  if {![dict exists $kind $new_net]} {
    dict set kind $new_net [expr {[dict exists $before $new_net] ? "extended" : "new"}]
  }
  dict lappend added $new_net "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
foreach object [dict keys $guarded] {
  $object setDoNotTouch 1
}

set touched_file [open $eco_dir/touched_nets.txt w]
set counts {cut 0 extended 0 new 0}
foreach name [lsort [dict keys $kind]] {
  set net [dict get $net_of $name]
  set net_kind [dict get $kind $name]
  if {$net_kind eq "extended" && [$net getWire] eq "NULL"} {
    set net_kind new
  }
  if {$net_kind ne "extended" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict incr counts $net_kind
  puts $touched_file [concat $name $net_kind [expr {$net_kind eq "extended" ? [dict get $added $name] : {}}]]
}
close $touched_file
puts "ECO: [llength $used] spare cells used, [llength $changes] pins cut or connected, $created nets made;\
  nets cut and routed again [dict get $counts cut], extended by a branch [dict get $counts extended],\
  new [dict get $counts new]"

# SAVE

write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $eco_dir/1_edit.v
