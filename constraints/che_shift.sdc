set shift_period 40.0

proc share_of {share period} {
  expr {ceil($share * $period * 10000.0 - 1e-6) / 10000.0}
}

# the reset bound is the functional one, from the functional core_clk period, so that
# one layout meets both modes
set core_mhz 111.36
if {[info exists ::env(CORE_MHZ)]} {
  set core_mhz $::env(CORE_MHZ)
}
set core_period [expr {round(2e7 / $core_mhz) / 2e4}]
set async_bound [expr {min(8.0, floor(($core_period - [share_of 0.03 $core_period]) * 2) / 2)}]

# clocks
# the tester drives all three clock ports at 25 MHz with one phase, and the chains pass
# from one clock tree to another through lockup latches, so the three clocks are timed
# against each other without exceptions
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
create_clock -name dfe_clk -period $shift_period [get_ports dfe_clk]

set_clock_uncertainty -setup [share_of 0.03 $shift_period] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# core_clk and axil_clk reach their pins through separate branches outside the block,
# which skew them by up to 150 ps, so that much is added between them both ways
set_clock_uncertainty -setup [expr {[share_of 0.03 $shift_period] + 0.15}] -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup [expr {[share_of 0.03 $shift_period] + 0.15}] -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# scan_en = 1 puts every scan flop on its test input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# test_mode = 1 takes every reset straight from its pin, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set axil_side [at_mean_arrival axil_clk]
set dfe_side [at_mean_arrival dfe_clk]
set port_delay [share_of 0.40 $shift_period]

# samples
set sample_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$dfe_side -max $port_delay $sample_inputs
set_input_delay {*}$dfe_side -min 0 $sample_inputs
set_output_delay {*}$dfe_side -max $port_delay [get_ports s_axis_tready]
set_output_delay {*}$dfe_side -min 0 [get_ports s_axis_tready]

# results
set result_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_side -max $port_delay [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max $port_delay $result_outputs
set_output_delay {*}$core_side -min 0 $result_outputs

# register bank and interrupt
set register_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
                                s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready
                                 s_axil_rdata s_axil_rresp s_axil_rvalid irq}]
set_input_delay {*}$axil_side -max $port_delay $register_inputs
set_input_delay {*}$axil_side -min 0 $register_inputs
set_output_delay {*}$axil_side -max $port_delay $register_outputs
set_output_delay {*}$axil_side -min 0 $register_outputs

# test
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core_side -max $port_delay $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max $port_delay [get_ports scan_out]
set_output_delay {*}$core_side -min 0 [get_ports scan_out]

# the tester holds the resets still while it shifts, and each reaches the clear pins of
# its whole domain past the synchronizers, so its paths are bounded with no removal check
set reset_inputs [get_ports {core_rst_n axil_rst_n dfe_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
