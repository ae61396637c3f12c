# design
set design che
set build_dir build/che
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set netlist_file $build_dir/synth/che.v
set sdc_file constraints/che_func.sdc

# views: the flow platform's copies, which sign-off reads too, and the kit's where the platform has none
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc view_file {kind name} {
  set platform_file $::platform_dir/$kind/$name
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $::kit_dir/sg13g2_sram/$kind/$name
}

set sram_lefs [lmap master $sram_masters {view_file lef $master.lef}]
set slow_libs [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $sram_masters {view_file lib ${master}_slow_1p08V_125C.lib}]]
set layer_rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# lgcp_1 has no test enable, so slgcp_1 stays the only clock gate
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# floorplan
set start_utilization 0.56
set aspect_ratio 1.6
# outline fixed at the RTL freeze of 21f6e71, from 56% start utilization at 1.6:1
set core_size {2020.80 1262.52}
set core_margin {4.80 7.56}
set site CoreSite
set site_width 0.48
set row_height 3.78
set macro_keepout 20.0
set island_gap 2.0

# macros: role, master, instance path
set macro_roles {
  CAP0 RM_IHPSG13_2P_512x32_c2_bm_bist u_cap0.*
  CAP1 RM_IHPSG13_2P_512x32_c2_bm_bist u_cap1.*
  ACC0 RM_IHPSG13_1P_256x48_c2_bm_bist u_acc0.*
  ACC1 RM_IHPSG13_1P_256x48_c2_bm_bist u_acc1.*
  GRAM RM_IHPSG13_1P_512x32_c2_bm_bist u_gram.*
  PINV RM_IHPSG13_1P_256x64_c2_bm_bist u_pinv.*
  OUT0 RM_IHPSG13_1P_256x32_c2_bm_bist u_out0.*
  OUT1 RM_IHPSG13_1P_256x32_c2_bm_bist u_out1.*
}

# macro rows west to east, turned so that the pins on each SRAM's bottom edge face the channel
set north_row {CAP0 GRAM OUT0}
set north_orient R0
set south_row {CAP1 PINV}
set south_orient MX
set island_top {ACC0 MX}
set island_bottom {ACC1 R0}
set east_macro {OUT1 MX}

# pins in order along each edge, west and east from the bottom, south from the west
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch_horizontal 3.36
set pin_pitch_vertical 2.40
set pin_length 0.72
set pin_macro_clearance 10.0
set west_pins {
  s_axis_tdata[63:32] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser
  dfe_clk dfe_rst_n s_axis_tdata[31:0]
}
set east_pins {irq m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[31:0]}
set south_pins {
  scan_in[7:0] scan_en test_mode
  s_axil_awaddr[12:0] s_axil_awvalid s_axil_awready s_axil_wdata[31:0] s_axil_wstrb[3:0]
  s_axil_wvalid s_axil_wready s_axil_bresp[1:0] s_axil_bvalid s_axil_bready
  axil_clk axil_rst_n core_clk core_rst_n
  s_axil_araddr[12:0] s_axil_arvalid s_axil_arready s_axil_rdata[31:0] s_axil_rresp[1:0]
  s_axil_rvalid s_axil_rready scan_out[7:0]
}

# tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 59.04
set strap_offset 14.76
set macro_stripe_layer Metal5
set macro_stripe_width 2.8
set macro_stripe_pitch 16.8
set macro_stripe_offset 4.2

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chain_count 8
set scan_balance 0.05
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
# half perimeter of the loads of one tie cell, in um
set constant_net_reach_placed 60
set scan_out_gate {sg13g2_and2_1 A B X}
set sync_flops {*sync.sync_stage* *reset*.reset_stage*}

# place
set place_density 0.62
# the base is repaired at its own clock and reported at the second revision's too
set core_clock_mhz 111.36
set revision_clock_mhz 115.2
set core_clock_period [expr {round(2e7 / $core_clock_mhz) / 2e4}]

# clock tree
set fast_libs [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $sram_masters {view_file lib ${master}_fast_1p32V_m55C.lib}]]
set shift_sdc_file constraints/che_shift.sdc
set scenes {slow fast shift_slow shift_fast}
set cts_cluster_size 8
set cts_cluster_diameter 60
set balanced_clocks {core_clk axil_clk dfe_clk}
set balance_buffer sg13g2_buf_4
set balance_tolerance 0.04
set read_skew_buffer sg13g2_buf_1
set setup_margin 0.0
set hold_margin 0.15

# routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell {sg13g2_antennanp A}
set antenna_margin 10
set constant_net_reach 200
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules_file $platform_dir/rcx_patterns.rules

# mean clock arrival that a stepping's tree is brought up to, none in the base: {clock ns}
set insertion_targets {}

# spare cells, none in the base: {cell count} per cluster, and the clusters for about 1% of
# the cells
set spare_cluster {}
set spare_cluster_count 0

# a stepping's own settings, read after the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
