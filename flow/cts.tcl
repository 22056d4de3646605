set timing_corners {SS FF}
set timing_modes {func shift}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# SRAM CLOCK BUFFERS

# Each SRAM clock pin takes 25 fF, as much as fifty flops, and the tree builder would give it a macro tree of its
# own, clocked apart from the lane flops. Each pin therefore gets a buffer beside it before the tree is built, and
# the builder balances that buffer's input as one more sink of the register tree, counting the time behind it.
# A buffer hung on the finished tree instead loads a net that was balanced without it, so the leaves under that net
# come late by as much as the placement makes the new wire long.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
set sram_buffers {}
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set pin_box [$pin getBBox]
  set clock_net [$pin getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  if {[$inst getOrient] in {MY R180}} {
    set buffer_x [expr {[$pin_box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$pin_box xMin] - $halo - [$sram_buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set sram_buffers $inst $buffer
  incr sram_index
}

# CLOCK TREE

# Leaf clock wires are estimated with M5's values, not the platform's default for clocks. Most leaf wire is routed
# on M2 and M3, but the nets are short, and their delays came within about 1 ps of extraction.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}[tool_args clock_tree_synthesis]
global_connect
detailed_placement

# The spare flops are sinks of the tree now, and from here on no repair may resize or remove them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "Clock tree: $spare_flops spare flops protected"

dict for {sram buffer} $sram_buffers {
  puts [format "Clock tree: %s clocked from %s through %s" [$sram getName] [[[$buffer findITerm A] getNet] getName] \
    [$buffer getName]]
}

# PORT BUDGETS FROM THE TREE

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report_stage 5_cts_tree
source [file join [file dirname [info script]] reports.tcl]

# TIMING REPAIR

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report_stage 5_cts
source [file join [file dirname [info script]] reports.tcl]

# SAVE

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
