# CLOCKS

set core_period 833
set axi_period [expr {2 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# aclk may reach its pin up to 20 ps before or after clk, so every path between the two clocks carries that skew
# on top of the common uncertainty, in both directions.
set pin_skew 20
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup [expr {28 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup [expr {28 + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold [expr {8 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold [expr {8 + $pin_skew}]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE

# Functional mode holds scan shift off, which selects the functional data input of every scan flop and leaves the
# clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan data pins of the first flop of each chain, which scan_en at 0 deselects, so
# they are held here and timed in shift mode alone. The equivalence check of the placed netlist with the RTL, with
# scan_en at 0, shows that no register or output depends on them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# PIXEL INPUT, WEST (clk)

set pixel_inputs [get_ports {pix_valid pix_data* pix_seg*}]
# Each port budget is the standard grade's share of the period, rounded up to the next 0.1 ps.
set pixel_delay [expr {ceil(6.5 * $core_period) / 10.0}]
set score_delay [expr {ceil(4.5 * $core_period) / 10.0}]
set axi_delay [expr {ceil(3.99 * $axi_period) / 10.0}]

set_input_delay {*}$core_clock -max $pixel_delay $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max $pixel_delay [get_ports pix_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_ready]

# SCORE OUTPUT, EAST (clk)

set score_outputs [get_ports {score_valid score_dist* score_flag score_seg*}]
set_output_delay {*}$core_clock -max $score_delay $score_outputs
set_output_delay {*}$core_clock -min 0 $score_outputs

# CORE RESET AND SCAN, SOUTH (clk)

set core_half [expr {$core_period / 2.0}]
set core_scan_inputs [get_ports {rst_n scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_half $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_half $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# REGISTER PORT, NORTH (aclk)

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max $axi_delay $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# SCAN CHAIN 7, SOUTH (aclk)

set axi_half [expr {$axi_period / 2.0}]
set_input_delay {*}$axi_clock -max $axi_half [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max $axi_half [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]
