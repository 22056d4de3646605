source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS

# ASAP7 has one scan flop family (SDFH), with QN only and QN = !D in function mode, like DFFHQN. A DFFHQ gets an
# inverter ahead of D so that its output keeps its polarity.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set has_q [string match DFFHQx* $master_name]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} { $group addInst $scan }
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_enable
  if {$has_q} {
    set data [odb::dbNet_create $block scan_data_n$inverted]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] scan_data_inv$inverted]
    if {$group ne "NULL"} { $group addInst $inverter }
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $data
    [$scan findITerm D] connect $data
    if {[dict exists $nets Q]} { [$scan findITerm QN] connect [dict get $nets Q] }
    incr inverted
  } else {
    [$scan findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} { [$scan findITerm QN] connect [dict get $nets QN] }
  }
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops swapped to scan flops, $inverted of them with an inverter ahead of D"
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]]
if {$left} {
  error "$left flops or latches have no scan twin"
}

# SAVE

write_db $::env(RESULTS_DIR)/3_scan_swap.odb
write_def $::env(RESULTS_DIR)/3_scan_swap.def
