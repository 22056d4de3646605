# PLATFORM

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set vt_suffixes {R L SL}
set liberty_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set macro_masters {fakeram_256x64}

# FLOORPLAN

set core_utilization 0.53
set core_aspect 2.0                  ;# width over height
set core_margin 2.16                 ;# whole rows and M4 tracks, so the south SRAM pins land on tracks
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Units by instance name prefix. Placement regions are sized from each unit's cell area.
set unit_prefixes {
  input      {u_input.}
  east       {u_sorter. u_merge. u_threshold.}
  regport    {u_regport. u_axi_reset.}
}
set lane_prefixes {g_lane[%d].u_lane. g_sram[%d].}
set lane_count 8
set unit_vote_fanout 10              ;# larger nets cast no vote
set strip_min_width 4.0
set region_density 0.55

# PINS

set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID

set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set strap_m7 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.2 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 1.2 pitch 10.8 offset 2.0}
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}

# PLACEMENT

set place_density 0.62
set scan_chains_core 7               ;# chains 0 to 6 on clk, chain 7 on aclk
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# SPARE CELLS

# About 1% of the cells: 25 groups of eight cells and eight flops. The kit has no multiplexer, so AO22 stands for
# one, with the group's inverter on the select.
set spare_groups 25
set spare_gate_masters {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flops {input clk lane1 clk lane3 clk lane4 clk lane6 clk east clk regport aclk regport aclk}

# CLOCK TREE

set macro_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5              ;# the tree's own layer, 19 ohm/um against the default estimate of 51
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_max_skew 15                ;# ps; routing added under 2 ps to the tree's own skew, within the 30 ps limit
set clock_max_sink_slew 50           ;# ps at SS, for 60 ps at the typical corner

# TIMING REPAIR

set setup_margin 10                  ;# ps
set hold_margin 10                   ;# ps
set eco_setup_margin 5               ;# ps, on extracted wires
set eco_hold_margin 5                ;# ps

# ROUTING

set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# FINISHING

# Taps, the clock trees, repair and hold buffers add to the 53% of the floorplan. The routed layout may hold up to
# nine points more, the growth that still routed clean at this density.
set routed_utilization_max 0.62

set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}        ;# every flavour, since a filler takes its neighbours' implant
set layer_map_file $platform_dir/KLayout/asap7.lyt
set cell_gds_files {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}

# EXTRACTION

# Parasitics of a routed stage come from the router's own extractor, or, where this is set, from OpenROAD's set up
# as sign-off's (flow/extract.tcl). Release 1.1 keeps the router's, so that its layout rebuilds unchanged.
set signoff_extraction 0

# REPORTS

# Register name patterns of each pipeline stage, as synthesis names them (gate level, hierarchy joined by dots).
set stage_registers {
  L1     {^g_lane\[\d+\]\.u_lane\.magnitude}
  L2     {^g_lane\[\d+\]\.u_lane\.square}
  L3     {^g_lane\[\d+\]\.u_lane\.distance}
  X      {^u_sorter\.candidate\[}
  S      {^u_sorter\.smallest}
  M      {^u_merge\.list}
  score  {^u_threshold\.score_}
}
set balanced_stages {L1 L2 L3 S M score}
set stage_balance_limit 140

# Skew at the registers of each clock, every corner. Sign-off wants the port registers within 30 ps of the mean
# arrival, and holding every register to that leaves the choice of port registers free.
set clock_skew_limit 30

# GRADE

# A speed grade's own settings follow, where it has any.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
