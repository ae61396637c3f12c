lassign $argv out sdc
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $::env(MACROS)

# the flow platform's views, which sign-off reads too, and the kit's where the platform has none
proc view_file {kind name} {
  set platform_file $::platform/$kind/$name
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $::kit/sg13g2_sram/$kind/$name
}

# libraries at the slow corner, cells first because they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [view_file lib ${macro}_slow_1p08V_125C.lib]
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [view_file lef $macro.lef]
}

# cells
# the platform's list without sg13g2_slgcp_1, the only clock gate allowed, because its
# SCE pin opens it during shift; scan flops come in at scan insertion
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1

set_thread_count 4

# design
read_rtl -top che -parameter LANES=$::env(LANES) {*}$sources
set_reset_inputs {core_rst_n axil_rst_n dfe_rst_n}

# units stay apart in the names only, so that cells can be counted and grouped by unit
set_keep_hierarchy -all -across

# registers stay as written, in their polarity, so that the layout and the equivalence
# checks pair them by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register enables of four bits or more become clock gates
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_sdc -read_dir /opt/signoff $sdc

# gatesyn takes an untimed or bounded reset port for asynchronous data and then gates no
# register enable at all, so for synthesis alone each reset is timed to its own clock
foreach {port clock} {core_rst_n core_clk axil_rst_n axil_clk dfe_rst_n dfe_clk} {
  unset_path_exceptions -from [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
}

synthesize -stages $out/stages

# results
write_netlist -flat -paths $out/mapped.v
write_hints $out/stages
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types -max_fanout -violators > $out/fanout.txt
