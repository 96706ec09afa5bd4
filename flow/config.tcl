# Minke-DEMOD flow settings

# Paths
set root       [file normalize [file join [file dirname [info script]] ..]]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) $root/build/minke
}
set build      $::env(BUILD_DIR)
set reports    $build/reports
file mkdir $reports

# Design
set top        minke_chip
set design_json $root/design.json

# Kit views at the slow corner
set corner     slow_1p08V_125C
set std_lib    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
set io_lib     $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set tech_lef   $platform/lef/sg13g2_tech.lef
set std_lef    $platform/lef/sg13g2_stdcell.lef
set io_lef     $platform/lef/sg13g2_io.lef
set bond_lef   $platform/lef/bondpad_70x70.lef

# SRAM macros of the design
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend macro_libs $kit/sg13g2_sram/lib/${macro}_${corner}.lib
}

# OpenROAD threads, pinned for repeatable runs
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Synthesis
set clock_period_ps 11186
set dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_IOPad*
}
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}

# Floorplan
set utilization     0.52
# Die outline of the frozen netlist, which later RTL changes may not grow
set die_outline     3697.92
set fuse_keepout    450.0
set pad_depth       180.0
set pad_ring_offset 140.0
set ring_gap        40.0
set die_margin      [expr {$pad_ring_offset + $pad_depth + $ring_gap}]
set bond_pad        bondpad_70x70
set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
set macro_spacing   40.0
set macro_channel   80.0
set macro_halo      10.0
set signal_pad_clearance 100.0
set site_width      0.48
set row_height      3.78
set track_x         0.48
set track_y         0.42

# Macro rows: name pattern, row, orientation, from the west
set macro_rows {
  north       R0 {tdi_ram0 tdi_ram1 tdi_ram2}
  south       MX {tdi_ram3 tdi_ram4 vit_ram}
  upper_inner R0 {fft_ram0 cs_ram0 ce_ram0 bdi_ram}
  lower_inner MX {fft_ram1 cs_ram1 ce_ram1 rsp_ram}
}

# Macro instances whose paths do not carry their names
# The time deinterleaver makes its five macros in a generate loop.
set macro_aliases {
  tdi_ram0 {u_tdi\.g_macro\\?\[0\\?\]\.u_ram}
  tdi_ram1 {u_tdi\.g_macro\\?\[1\\?\]\.u_ram}
  tdi_ram2 {u_tdi\.g_macro\\?\[2\\?\]\.u_ram}
  tdi_ram3 {u_tdi\.g_macro\\?\[3\\?\]\.u_ram}
  tdi_ram4 {u_tdi\.g_macro\\?\[4\\?\]\.u_ram}
}

# Pads, west to east and south to north
set pads_north {spi_sclk VDD VSS spi_cs_n spi_mosi clk spi_miso VDD VSS rst_n}
set pads_west  {VSS VDD adc_clk adc_valid
  adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_i[4] adc_i[5] adc_i[6] adc_i[7] adc_i[8] adc_i[9]
  adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6] adc_q[7] adc_q[8] adc_q[9]}
set pads_east  {IOVSS IOVDD ts_clk ts_valid VDD VSS ts_sync ts_err
  ts_data[0] ts_data[1] ts_data[2] ts_data[3] VDD VSS ts_data[4] ts_data[5] ts_data[6] ts_data[7]
  IOVDD IOVSS}
set pads_south {VSS VDD test_mode scan_en IOVDD IOVSS agc_pwm
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set macro_routing_layer Metal5
set macro_pin_band 2.0

# Power grid
set core_ring_width   10.0
set core_ring_spacing 4.0
set strap_width       10.0
set strap_pitch       100.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.60
set scan_chains   8
set lockup_cell   sg13g2_dllrq_1
set scan_and_cell sg13g2_and2_1

# Scan twins of the kit's flip-flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Clock tree
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer   sg13g2_buf_8
set cts_tree_buffer   sg13g2_buf_8
set cts_leaf_buffer   sg13g2_buf_4
set cts_small_leaf_buffer sg13g2_buf_2
set leaf_slew_limit   0.16
set cts_cluster_size  8
set cts_cluster_diameter 60
set cts_buffer_distance  400
set clock_min_layer   Metal4
set clock_max_layer   Metal5
set clock_gate_cells  {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ts_delay_cell     sg13g2_dlygate4sd3_1
set setup_margin      0.05
set hold_margin       0.05

# Functional window of the SPI inputs, from the pin to the register's data
# pin, for the test modes' hold repair: half a spi_sclk period less the 45 ns
# input delay, plus the slow spi_sclk latency at the port registers (1.9 ns),
# less the setup uncertainty, with 0.6 ns kept for routing
set spi_input_window  6.0

# Routing
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set antenna_cell      sg13g2_antennanp
set filler_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set macro_offset_target 0.8
set macro_offset_tolerance 0.05
set macro_head_buffer   sg13g2_buf_8
set macro_branch_buffer sg13g2_buf_4
set branch_base_delay   0.35
set branch_wire_delay   0.0004
set branch_reach        4000.0
set branch_repeater     sg13g2_buf_8
set branch_strong_buffer sg13g2_buf_16
set branch_repeater_spacing 500.0
set macro_tap_distance_cost 0.0002
set gate_head_buffer    sg13g2_buf_8
set gate_balance_tolerance 0.15
# Delay that each cell adds in front of a macro clock branch, largest first
# On flow run r17 sg13g2_dlygate4sd1_1 added 0.33 ns there and
# sg13g2_buf_1 0.22 ns, so the 0.3 ns step of sg13g2_dlygate4sd2_1 is left out.
set macro_delay_cells   {0.57 sg13g2_dlygate4sd3_1 0.33 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_1 0.11 sg13g2_buf_2}
