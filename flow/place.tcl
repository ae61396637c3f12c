source flow/settings.tcl
source flow/scan.tcl

read_db $build_dir/floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# repair aims at the faster clock of the second revision
set ::env(CORE_PERIOD) $core_clock_period
read_sdc $sdc_file
set period [get_property [get_clocks core_clk] period]
if {abs($period - $core_clock_period) > 1e-4} {
  error "place: the constraints give core_clk $period ns, not $core_clock_period"
}

# scan_en and test_mode stay free here, so that scan_en gets a buffer tree and shift paths are timed
unset_case_analysis [get_ports {scan_en test_mode}]

source $layer_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# synthesis buffered for fanout alone, without places
remove_buffers

# first placement, for the scan order only
global_placement -density $place_density -skip_routability
scan_stitch

global_placement -incremental -timing_driven -routability_driven -density $place_density

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# report at both clocks, in functional mode
estimate_parasitics -placement
report_design_area
foreach target [list $core_clock_period $signoff_core_clock_period] {
  set ::env(CORE_PERIOD) $target
  read_sdc $sdc_file
  puts "place: core_clk $target ns"
  report_worst_slack -max
  report_tns
}
