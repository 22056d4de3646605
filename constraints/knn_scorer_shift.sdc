# CLOCKS

# The tester drives both clocks at 100 MHz with the same edges.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The 20 ps allowance between the clock pins holds in shift too, so paths between the two clocks carry it on top
# of the common uncertainty.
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

# scan_en is left free, so that its own paths to the scan flops and to the clock gates' test pins are timed at the
# shift period. The functional paths are timed at that period too, which they meet with nanoseconds to spare.

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

set half_period [expr {$shift_period / 2.0}]

# CORE PORTS (clk)

# Chains 0 to 6 and the functional ports of the core domain. The tester gives every input and output half of the
# shift period.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  pix_valid pix_data* pix_seg*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  pix_ready score_valid score_dist* score_flag score_seg*}]
set_input_delay {*}$core_clock -max $half_period $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER PORT (aclk)

# Chain 7 and the functional ports of the register-port domain.
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[7]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$axi_clock -max $half_period $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $half_period $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
