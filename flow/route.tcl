source flow/settings.tcl

read_db $build_dir/cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

set_mode func
set ::env(CORE_MHZ) $core_clock_mhz
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc -mode shift $shift_sdc_file
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

source $layer_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

proc report_scenes {stage} {
  foreach scene $::scenes {
    foreach delay {max min} {
      puts "$stage: $delay in $scene"
      report_checks -path_delay $delay -scenes $scene -format slack_only
    }
  }
}

# diodes at the SRAMs, whose abstracts carry no antenna values: one beside each input
# and one beside each gate that a macro output drives. Inputs held by a tie cell are
# left out, since the tie cell's output is a diffusion on the net at the same spot.
lassign $antenna_cell diode_name diode_pin
set diode_master [$db findMaster $diode_name]
set diodes 0
proc add_diode {prefix net x y} {
  set inst [odb::dbInst_create $::block $::diode_master "${prefix}_$::diodes"]
  [$inst findITerm $::diode_pin] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        set box [$iterm getBBox]
        add_diode sram_diode $net [$box xCenter] [$box yCenter]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode sram_diode $net $x $y
        }
      }
    }
  }
}
puts "route: $diodes diodes at the SRAMs"

# diodes at the input ports, whose long wires at the top the block's abstract hides just
# as well: one for each input with a gate behind it, clocks and resets included. Each is
# fixed on the free site nearest its pin, across the pin's track, so that the router joins
# it on the pin's own layer before it reaches a gate. A diode beside the gate was often
# joined one metal higher, and the stricter antenna deck does not count it there. The
# pins of an edge stand closer than the rows, so each row offers several places side by
# side, or the last diodes of a crowded edge end a hundred microns from their pins.
set sram_diodes $diodes
set unprotected {}
set diode_access [[$diode_master findMTerm $diode_pin] getBBox]
set diode_columns 8
set taken {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} {
    lappend unprotected [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set span [expr {([$box xMax] - [$box xMin] - [$diode_master getWidth]) / $pitch}]
    set column [expr {round(double([$pin xCenter] - [$diode_access xCenter] - [$box xMin]) / $pitch)}]
    set step [expr {int(ceil(double([$diode_master getWidth]) / $pitch))}]
    for {set offset -$diode_columns} {$offset <= $diode_columns} {incr offset} {
      set place [expr {min(max($column + $offset * $step, 0), $span)}]
      set x [expr {[$box xMin] + $place * $pitch}]
      set distance [expr {abs($x + [$diode_access xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      lappend spots [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  foreach spot [lsort -real -index 0 $spots] {
    lassign $spot distance x y orient
    set free 1
    foreach other $taken {
      lassign $other x1 y1
      if {abs($x - $x1) < [$diode_master getWidth] && $y == $y1} {
        set free 0
      }
    }
    if {$free} {
      break
    }
  }
  lappend taken [list $x $y]
  add_diode port_diode $net $x $y
  set diode [$block findInst port_diode_[expr {$diodes - 1}]]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
}
puts "route: [expr {$diodes - $sram_diodes}] diodes at the input ports"
if {[llength $unprotected] > 0} {
  puts "route: no gate behind the input ports $unprotected, so no diode there"
}

# the timer gives the nets behind tie cells neither wire nor edge, and so leaves their
# buffers and inverters at any size, while sign-off still holds their loads to the slew
# limit: each gets a drive for the span of its net, and keeps it
set constant_drivers {}
set queue [lmap inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set inst
}]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      # spare inverters have tied inputs and free outputs
      if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$load getInst] getMaster] getName]]
          && ![string match spare_* [[$load getInst] getName]]} {
        lappend constant_drivers [$load getInst]
        lappend queue [$load getInst]
      }
    }
  }
}
set resized 0
foreach inst $constant_drivers {
  regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family drive
  set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  set needed $drive
  while {$needed < 16 && $span > $needed * $constant_net_reach} {
    set needed [expr {$needed * 2}]
  }
  if {$needed > $drive} {
    replace_cell [get_cells [$inst getName]] ${family}_$needed
    incr resized
  }
}
if {[llength $constant_drivers] > 0} {
  set_dont_touch [get_cells [lmap inst $constant_drivers {$inst getName}]]
}
puts "route: $resized of [llength $constant_drivers] buffers and inverters behind tie cells resized"

global_connect
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired_global_route

repair_antennas $diode_name -ratio_margin $antenna_margin
check_antennas

# fill before detailed routing, which then routes around it
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/logs/route_drc.rpt -verbose 1
check_antennas
check_wiring

write_db $build_dir/routed.odb
write_def $build_dir/routed.def

# a stepping with edits of its routed clock tree gets its final layout from that round
if {![info exists ::env(CLOCK_EDITS)] || $::env(CLOCK_EDITS) eq ""} {
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
}

# timing on extracted wires, at both revisions of core_clk
extract_parasitics -ext_model_file $rcx_rules_file
write_spef $build_dir/final.spef
foreach scene $scenes {
  read_spef -corner $scene $build_dir/final.spef
}
foreach target [list $core_clock_mhz $revision_clock_mhz] {
  set ::env(CORE_MHZ) $target
  source $sdc_file
  puts "route: core_clk $target MHz"
  report_scenes route
  report_tns
  report_tns -min
}
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_wire_length -summary
