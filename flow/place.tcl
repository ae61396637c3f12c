source flow/settings.tcl
source flow/scan.tcl

read_db $build_dir/floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# repair aims at the faster clock of the second revision
set ::env(CORE_MHZ) $core_clock_mhz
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

# rebuffer chains
# timing-driven placement keeps its own rebuffers, often several in series where the path
# has slack to spare. Those are taken out and the limits and timing repaired again, which
# leaves fewer buffers. remove_buffers without names strips every buffer, clock nets too,
# so the stage stops if the query finds none.
set chain_slack_margin 1.0
set chain_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set in_series 0
  set at_macro 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      set in_series 1
    }
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set at_macro 1
    }
  }
  # the platform's views of two SRAMs give their outputs' load limit as a string, which
  # the repair does not read, so a buffer beside a read data pin stays
  if {$at_macro} {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      set in_series 1
    }
  }
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {$in_series && $slack > $chain_slack_margin && $slack < 1e10} {
    lappend chain_buffers [$inst getName]
  }
}
if {[llength $chain_buffers] == 0 || [llength [get_cells $chain_buffers]] != [llength $chain_buffers]} {
  error "place: no rebuffer in series with more than $chain_slack_margin ns of slack"
}
puts "place: [llength $chain_buffers] rebuffers in series with more than $chain_slack_margin ns removed"
remove_buffers {*}$chain_buffers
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
foreach target [list $core_clock_mhz $signoff_core_clock_mhz] {
  set ::env(CORE_MHZ) $target
  read_sdc $sdc_file
  puts "place: core_clk $target MHz"
  report_worst_slack -max
  report_tns
}
