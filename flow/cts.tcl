source flow/settings.tcl

read_db $build_dir/placed.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

set_mode func
set ::env(CORE_MHZ) $core_clock_mhz
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]

source $layer_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# mean of early and late arrival of each clock's rising edge at a pin
proc pin_clocks {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set found [dict create]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc clock_arrival {pin clock corner} {
  set found [pin_clocks $pin $corner]
  if {![dict exists $found $clock]} {
    error "cts: no rising $clock at [get_full_name $pin]"
  }
  return [dict get $found $clock]
}

proc is_macro {cell} {
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return {}
  }
  set inst [get_cells -of_objects $pin]
  if {[is_macro $inst]} {
    return {}
  }
  return [get_pins -of_objects $inst -filter "is_clock == 1"]
}

# clock pins of the registers at either end of the paths from one clock to the other
proc crossing_pins {from to} {
  set launch {}
  set capture {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend launch {*}[register_clock_pin [get_property $path startpoint]]
    lappend capture {*}[register_clock_pin [get_property $path endpoint]]
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

proc read_registers {macro_pin} {
  set pins {}
  set paths [find_timing_paths -from $macro_pin -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    lappend pins {*}[register_clock_pin [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
estimate_parasitics -placement

# registers that talk across two trees see one clock edge: axil_clk is core_clk halved,
# and in shift mode the tester drives all three clocks in phase, which times the dfe_clk
# crossings too. Against the first clock, the earlier tree of each pair gets buffers at
# its root until the mean arrivals at the crossing registers agree at the slow corner.
proc remove_balance_buffer {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc crossing_gap {pair corner} {
  lassign $pair first first_pins second second_pins
  expr {[mean_arrival $first_pins $first $corner] - [mean_arrival $second_pins $second $corner]}
}

set reference [lindex $balanced_clocks 0]
set pairs {}
foreach other [lrange $balanced_clocks 1 end] {
  lassign [crossing_pins $reference $other] reference_launch other_capture
  lassign [crossing_pins $other $reference] other_launch reference_capture
  set reference_pins [lsort -unique [concat $reference_launch $reference_capture]]
  set other_pins [lsort -unique [concat $other_launch $other_capture]]
  puts "cts: [llength $reference_pins] $reference and [llength $other_pins] $other registers cross"
  lappend pairs [list $reference $reference_pins $other $other_pins]
}

# a stepping's tree starts as late as the base's, whose insertion delay the top balances
# against: the reference clock gets buffers at its root until its mean arrival over all its
# sinks at the slow corner reaches the base's, and the crossings are balanced to it below
set balance_buffers {}
foreach {clock target} $insertion_targets {
  # a two-port SRAM has a clock pin of each of its clocks
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists [pin_clocks $pin slow] $clock]} {
      lappend sinks $pin
    }
  }
  while {1} {
    set mean [mean_arrival $sinks $clock slow]
    puts [format "cts: %s mean arrival %.3f ns, the base's %.3f ns" $clock $mean $target]
    if {$mean >= $target - $balance_tolerance} {
      break
    }
    set stem ${clock}_insertion_[llength $balance_buffers]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $balance_buffer \
      -buffer_name $stem -net_name $stem]
    lappend balance_buffers [get_full_name $buffer]
    estimate_parasitics -placement
  }
}

foreach pair $pairs {
  lassign $pair first unused second
  while {1} {
    set gap [crossing_gap $pair slow]
    puts [format "cts: %s registers at the crossing %.3f ns after %s" $first $gap $second]
    if {abs($gap) <= $balance_tolerance} {
      break
    }
    set early [expr {$gap > 0 ? $second : $first}]
    set stem ${early}_balance_[llength $balance_buffers]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $early]] -buffer_cell $balance_buffer \
      -buffer_name $stem -net_name $stem]
    set name [get_full_name $buffer]
    estimate_parasitics -placement
    if {abs([crossing_gap $pair slow]) >= abs($gap)} {
      remove_balance_buffer $name
      estimate_parasitics -placement
      break
    }
    lappend balance_buffers $name
  }
}
if {[llength $balance_buffers] > 0} {
  set_dont_touch [get_cells $balance_buffers]
}
puts "cts: [llength $balance_buffers] balance buffers"
foreach pair $pairs {
  lassign $pair first unused second
  foreach corner {slow fast} {
    puts [format "cts: %s registers at the crossing %.3f ns after %s at the %s corner" \
      $first [crossing_gap $pair $corner] $second $corner]
  }
}

# memories against their read registers, whose data comes late in the cycle, so a
# macro may be clocked early but never after the registers that take its data
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  get_cells [$inst getName]
}]
foreach pin [get_pins -of_objects $macros -filter "is_clock == 1"] {
  set clocks [dict keys [pin_clocks $pin slow]]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] != 1} {
    error "cts: [get_full_name $pin] is on the clocks $clocks"
  }
  set clock [lindex $clocks 0]
  set readers [read_registers $pin]
  if {[llength $readers] == 0} {
    continue
  }
  set readers_at [mean_arrival $readers $clock slow]
  set macro_at [clock_arrival $pin $clock slow]
  puts [format "cts: %s at %.3f ns, its %d read registers at %.3f ns" \
    [get_full_name $pin] $macro_at [llength $readers] $readers_at]
  if {$macro_at <= $readers_at} {
    continue
  }

  # read data comes late in the period, so a memory clocked after its read registers
  # takes that time from the read path: the read registers on each leaf net get a
  # buffer of their own, which clocks them after the memory
  set leaves [dict create]
  foreach reader $readers {
    dict lappend leaves [get_full_name [get_nets -of_objects $reader]] $reader
  }
  set macro_name [string map {. _ / _} [get_full_name [get_cells -of_objects $pin]]]
  dict for {leaf pins} $leaves {
    insert_buffer -buffer_cell $read_skew_buffer -load_pins $pins \
      -buffer_name ${macro_name}_read_skew -net_name ${macro_name}_read_skew
  }
  estimate_parasitics -placement
  set readers_at [mean_arrival $readers $clock slow]
  puts [format "cts: %s read registers on %d leaf nets delayed to %.3f ns" \
    [get_full_name $pin] [dict size $leaves] $readers_at]
  if {$macro_at > $readers_at} {
    error "cts: [get_full_name $pin] is clocked after its read registers"
  }
}

report_clock_latency
report_clock_skew

# repair against the tree, with port budgets from the mean arrival, in both modes:
# the scan inputs and the dfe_clk crossings have hold checks in shift mode alone
set ::clock_tree_built 1
source $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc -mode shift $shift_sdc_file
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

estimate_parasitics -placement
report_design_area
foreach scene $scenes {
  foreach delay {max min} {
    puts "cts: $delay in $scene"
    report_checks -path_delay $delay -scenes $scene -format slack_only
  }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# setup at both revisions of core_clk
foreach target [list $core_clock_mhz $revision_clock_mhz] {
  set ::env(CORE_MHZ) $target
  source $sdc_file
  puts "cts: core_clk $target MHz"
  report_checks -path_delay max -scenes slow -format slack_only
  report_tns
}
