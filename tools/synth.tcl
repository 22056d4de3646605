lassign $argv out_dir lanes sdc_file
set sources [lrange $argv 3 end]
set top knn_scorer

set_thread_count 4

# LIBRARIES

# SS corner, 0.63 V and 100 C, with every threshold flavour. The SRAM's Liberty is in ns, so it comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE

# The layout flow swaps every flop for its scan twin, so flops without one are barred: DFFHQx4 and the flop with
# asynchronous set and reset. Scan flops and lockup latches are left to that flow. The x1p and xp cells are barred
# as the platform bars them for layout.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -per_port

# REGISTERS

# Every register of the RTL stays under its own name and stores its own value, not the complement, so that the
# equivalence check and the sign-off RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN AND CONSTRAINTS

# Units stay apart only for naming: logic is still optimised across their borders, and the flat netlist names each
# cell by the path of its unit.
set_keep_hierarchy -all -across -min_size 50

read_slang -top $top -G LANES=$lanes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the RTL. An always-enabled one would be dropped without this.
set clock_gates [get_cells -hierarchical *.u_cell]
if {![llength $clock_gates]} {
  error "no clock gate cells found in the design"
}
set_dont_touch $clock_gates

# The revision's tie cells stay in pairs, the unloaded cell of each pair too, and each revision bit stays a net of its
# own between its tie cell and the read data, so that a change of metal and vias alone can set another value.
set revision_cells [get_cells -hierarchical {*u_revision.*u_high *u_revision.*u_low}]
if {[llength $revision_cells] != 16} {
  error "found [llength $revision_cells] revision tie cells, not 16"
}
set_dont_touch $revision_cells
# Only the driving cell's net of each bit is read.
set revision_nets [get_nets -hierarchical {*u_revision.*high *u_revision.*low}]
if {[llength $revision_nets] != 8} {
  error "found [llength $revision_nets] revision bit nets, not 8"
}
set_dont_touch $revision_nets

# SYNTHESIS

# Port delays count from the registers' mean clock arrival at sign-off, so the estimate takes the clock tree as
# having no depth. Otherwise an input path would start later by that depth than sign-off lets it.
# Paths between registers are built 20% shorter than the constraints ask, as a reserve for long wires, clock skew
# and scan. At 8 lanes that cost under 1% of standard-cell area against a reserve of 5%.
set_layout_estimate -figures {latency 0 derate 0.20}

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# REPORTS

report_results > $out_dir/$top.results.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_checks -group_path_count 1 > $out_dir/$top.timing.txt

# Worst setup slack by capturing clock, with ideal clocks and wires by fan-out.
set report [open $out_dir/$top.slack.txt w]
foreach clock {clk aclk} {
  set worst 1e30
  foreach pin [all_registers -clock $clock -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts $report [format "%-8s %10.1f" $clock $worst]
}
set worst 1e30
foreach port [all_outputs] {
  set worst [expr {min($worst, [get_property $port slack_max])}]
}
puts $report [format "%-8s %10.1f" outputs $worst]
close $report

# Cells and area by unit, from the instance prefix of each flat cell name. Buffers and tie cells are counted apart,
# as the plan's size table leaves them out.
set units {u_input g_lane g_sram u_sorter u_merge u_threshold u_regport u_core_reset u_axi_reset}
foreach unit [concat $units top] {
  set count($unit) 0
  set logic($unit) 0
  set area($unit) 0.0
}
foreach cell [get_cells *] {
  regexp {^[A-Za-z0-9_]+} [get_full_name $cell] unit
  if {$unit ni $units} {
    set unit top
  }
  set reference [get_property $cell ref_name]
  incr count($unit)
  if {![get_property $cell is_buffer] && ![string match TIE* $reference]} {
    incr logic($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out_dir/$top.units.txt w]
puts $report [format "%-14s %8s %8s %12s" unit cells logic area_um2]
set total_count 0
set total_logic 0
set total_area 0.0
foreach unit [concat $units top] {
  puts $report [format "%-14s %8d %8d %12.1f" $unit $count($unit) $logic($unit) $area($unit)]
  incr total_count $count($unit)
  incr total_logic $logic($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-14s %8d %8d %12.1f" total $total_count $total_logic $total_area]
puts $report "lanes $lanes"

# Threshold flavours, counted over all cells
foreach flavour {LVT RVT SLVT} suffix {_L _R _SL} {
  set cells [llength [get_cells -filter "ref_name =~ *ASAP7_75t$suffix" *]]
  puts $report [format "%-4s %6d cells %5.1f%%" $flavour $cells [expr {100.0 * $cells / $total_count}]]
}
close $report
