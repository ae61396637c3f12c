# the core clock is given by its frequency, 111.36 MHz for the base and 115.2 MHz for the
# second revision, from which both synchronous periods follow. Synthesis sets CORE_MHZ to
# 115.2, so that the second revision needs only timing ECOs on the base's layout.
set core_mhz 111.36
if {[info exists ::env(CORE_MHZ)]} {
  set core_mhz $::env(CORE_MHZ)
}

# axil_clk is rounded to 0.1 ps and core_clk is exactly half of it, because the timer
# finds no common edge for periods whose ratio is not exactly 2 and then times the paths
# between them against edges far apart (at 115.2 MHz: 8.68055 and 17.3611 ns)
set axil_period [expr {round(2e7 / $core_mhz) / 1e4}]
set core_period [expr {$axil_period / 2}]
set dfe_period 48.8281

proc share_of {share period} {
  expr {ceil($share * $period * 10000.0 - 1e-6) / 10000.0}
}

# bound of the crossings, the resets and scan_in: one core_clk period less its setup
# uncertainty, rounded down to 0.5 ns, so that held data settles before the synchronized
# request that qualifies it; never more than 8.0 ns, the bound of the released base
set async_bound [expr {min(8.0, floor(($core_period - [share_of 0.03 $core_period]) * 2) / 2)}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axil_clk is core_clk divided by two outside the block and rises with every second
# core_clk edge, so it is declared with the same phase and timed against core_clk
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

create_clock -name dfe_clk -period $dfe_period [get_ports dfe_clk]

set_clock_uncertainty -setup [share_of 0.03 $core_period] [get_clocks core_clk]
set_clock_uncertainty -setup [share_of 0.03 $axil_period] [get_clocks axil_clk]
set_clock_uncertainty -setup [share_of 0.03 $dfe_period] [get_clocks dfe_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the divider and the separate branches of core_clk and axil_clk outside the block skew
# the two pins by up to 150 ps, so that much is added between them both ways
set_clock_uncertainty -setup [expr {[share_of 0.03 $axil_period] + 0.15}] -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup [expr {[share_of 0.03 $core_period] + 0.15}] -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# scan_en = 0 keeps every scan flop on its functional input and opens the clock gates
# by their enables alone
set_case_analysis 0 [get_ports scan_en]

# test_mode = 0 releases every reset through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set axil_side [at_mean_arrival axil_clk]
set dfe_side [at_mean_arrival dfe_clk]

# samples
set sample_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$dfe_side -max [share_of 0.45 $dfe_period] $sample_inputs
set_input_delay {*}$dfe_side -min 0 $sample_inputs
set_output_delay {*}$dfe_side -max [share_of 0.45 $dfe_period] [get_ports s_axis_tready]
set_output_delay {*}$dfe_side -min 0 [get_ports s_axis_tready]

# results
set result_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_side -max [share_of 0.45 $core_period] [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max [share_of 0.45 $core_period] $result_outputs
set_output_delay {*}$core_side -min 0 $result_outputs

# register bank and interrupt
set register_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
                                s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready
                                 s_axil_rdata s_axil_rresp s_axil_rvalid irq}]
set_input_delay {*}$axil_side -max [share_of 0.40 $axil_period] $register_inputs
set_input_delay {*}$axil_side -min 0 $register_inputs
set_output_delay {*}$axil_side -max [share_of 0.40 $axil_period] $register_outputs
set_output_delay {*}$axil_side -min 0 $register_outputs

# test
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max [share_of 0.40 $core_period] $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs

# scan_en = 0 holds every scan mux on its data input, so scan_in carries nothing here and
# is bounded rather than timed, with no hold check; scan_out is held low by scan_en
set_max_delay $async_bound -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]

# the resets are asserted asynchronously and released through a synchronizer in each
# domain, so their paths are bounded rather than timed, with no hold check
set reset_inputs [get_ports {core_rst_n axil_rst_n dfe_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# dfe_clk is asynchronous to core_clk and axil_clk: every crossing goes through a
# synchronizer or is held data qualified by one, so its delay is bounded rather than
# timed, with no hold check
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks {core_clk axil_clk}]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks {core_clk axil_clk}] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks {core_clk axil_clk}]
set_false_path -hold -from [get_clocks {core_clk axil_clk}] -to [get_clocks dfe_clk]
