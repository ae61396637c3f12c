source flow/settings.tcl
source flow/scan.tcl

read_db $build_dir/floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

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

if {$spare_cluster_count > 0} {
  source flow/spare_cells.tcl
}

# constants at their loads
# Synthesis drives every constant from one tie cell through a buffer tree, which repair
# would grow further. The trees are taken out, and the loads are split by location into
# groups within the kit's fanout limit and a short reach, each with a tie cell of its own
# at its centre. The reach counts the tie cell too: rows stop at each macro's keep-out, so
# the tie of a group of macro pins stands outside it. The new nets are kept out of repair.
proc tie_point {x y} {
  set core [$::tie_block getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    set inside {}
    foreach box $::tie_keepouts {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x1 y1 x2 y2
    set best {}
    foreach point [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lassign $best -> x y
  }
  return [list $x $y]
}

proc group_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  lassign [tie_point $x $y] tie_x tie_y
  lappend xs $tie_x
  lappend ys $tie_y
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height $tie_x $tie_y]
}

# Groups are grown from the westmost free load by its nearest free neighbours, as long as
# the group stays within the fanout limit and the reach with its tie cell counted.
proc load_groups {loads limit reach} {
  set buckets [dict create]
  set records {}
  set index 0
  foreach load $loads {
    lassign $load -> x y
    dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    lappend records [list $index $x $y]
    incr index
  }
  set free [lrepeat [llength $loads] 1]
  set groups {}
  foreach seed [lsort -integer -index 1 $records] {
    lassign $seed first seed_x seed_y
    if {![lindex $free $first]} {
      continue
    }
    set bucket_x [expr {$seed_x / $reach}]
    set bucket_y [expr {$seed_y / $reach}]
    set candidates {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {$other != $first && [lindex $free $other]} {
            lassign [lindex $loads $other] -> x y
            lappend candidates [list $other [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
          }
        }
      }
    }
    set members [list $first]
    set group [list [lindex $loads $first]]
    foreach candidate [lsort -integer -index 1 $candidates] {
      if {[llength $group] >= $limit} {
        break
      }
      set other [lindex $candidate 0]
      set trial [concat $group [list [lindex $loads $other]]]
      lassign [group_span $trial] width height
      if {$width + $height <= $reach} {
        set group $trial
        lappend members $other
      }
    }
    foreach member $members {
      lset free $member 0
    }
    lappend groups $group
  }
  return $groups
}

set tie_fanout 8
set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
# legalization moves a tie cell by a few microns, so groups are formed that much inside the reach
set tie_legalization_margin 6.0
set tie_reach [expr {int(($constant_net_reach_placed - $tie_legalization_margin) * $tie_dbu)}]
set tie_keepouts {}
# the first row outside a keep-out starts up to a row beyond it
set keepout [expr {int(($macro_keepout + $row_height) * $tie_dbu)}]
foreach inst [$tie_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tie_keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
set tie_cells [dict create 1 $tie_high_cell 0 $tie_low_cell]
# takes out the tie cells and the buffers behind them, and ties every group of loads anew
proc place_ties {} {
  global tie_block tie_fanout tie_reach tie_cells tie_high_cell tie_low_cell
  set constant_loads [dict create 0 {} 1 {}]
  set old_ties {}
  set old_drivers {}
  foreach tie [$tie_block getInsts] {
    set value [expr {[[$tie getMaster] getName] eq [lindex $tie_high_cell 0]}]
    if {!$value && [[$tie getMaster] getName] ne [lindex $tie_low_cell 0]} {
      continue
    }
    lappend old_ties $tie
    set queue [list $tie $value]
    while {[llength $queue] > 0} {
      set queue [lassign $queue driver value]
      foreach output [$driver getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          dict lappend constant_loads $value [list $bterm [$box xCenter] [$box yCenter]]
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          # spare inverters stay: their inputs are tied, their outputs free
          if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$load getMaster] getName] -> kind]
              && ![string match spare_* [$load getName]]} {
            lappend old_drivers $load
            lappend queue $load [expr {$kind eq "inv" ? !$value : $value}]
          } else {
            set box [$iterm getBBox]
            dict lappend constant_loads $value [list $iterm [$box xCenter] [$box yCenter]]
          }
        }
      }
    }
  }
  foreach inst [concat $old_drivers $old_ties] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 0
        foreach other [$net getITerms] {
          $other disconnect
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set tie_nets {}
  dict for {value loads} $constant_loads {
    if {[llength $loads] == 0} {
      continue
    }
    lassign [dict get $tie_cells $value] tie_name tie_pin
    set tie_master [[ord::get_db] findMaster $tie_name]
    foreach group [load_groups $loads $tie_fanout $tie_reach] {
      set index [llength $tie_nets]
      set tie [odb::dbInst_create $tie_block $tie_master tie_${value}_$index]
      set net [odb::dbNet_create $tie_block constant_${value}_$index]
      [$tie findITerm $tie_pin] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      lassign [group_span $group] -> -> x y
      $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
      $tie setPlacementStatus PLACED
      lappend tie_nets [$net getName]
    }
  }
  if {[llength $tie_nets] > 0} {
    set_dont_touch [get_nets $tie_nets]
  }
  puts "place: [llength $old_ties] tie cells and [llength $old_drivers] buffers behind them replaced by\
    [llength $tie_nets] tie cells beside their loads"
}

place_ties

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

# repair and legalization move loads by tens of microns, so the groups are formed again
# from the final places and only the new tie cells are legalized
place_ties
detailed_placement
check_placement -verbose

# spare gates under dont_touch only after the last tie groups, whose loads are reconnected; a
# spare flop stays free, since one under dont_touch stops the clock tree builder
if {$spare_cluster_count > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# report at both clocks, in functional mode
estimate_parasitics -placement
report_design_area
foreach target [list $core_clock_mhz $revision_clock_mhz] {
  set ::env(CORE_MHZ) $target
  read_sdc $sdc_file
  puts "place: core_clk $target MHz"
  report_worst_slack -max
  report_tns
}
