proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# flop swap, before placement

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins [dict create {*}$::scan_twins]
  set scan_en [scan_port_net $block scan_en]
  set swapped 0
  set strangers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $twins $master_name]} {
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
          && [$master findMTerm SCD] eq "NULL"} {
        lappend strangers "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins $master_name]]
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  if {[llength $strangers] > 0} {
    error "scan: flops without a scan twin: [join [lrange $strangers 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

# clock trees and synchronizers

proc scan_clock_root {iterm} {
  set seen 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [incr seen] < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return "cell:[$inst getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

proc scan_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc scan_data_driver {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc scan_sync_flop {name} {
  foreach pattern $::sync_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a first stage is a synchronizer flop fed from outside its synchronizer, or any flop that
# samples a flop of another clock tree
proc scan_first_stage {inst domain_of} {
  set name [$inst getName]
  set driver [scan_data_driver $inst]
  if {[scan_sync_flop $name]} {
    if {$driver eq "NULL"} {
      return 1
    }
    set prefix [string range $name 0 [string last . $name]]
    if {[dict exists $domain_of $driver]} {
      return [expr {![string equal -length [string length $prefix] $prefix [$driver getName]]}]
    }
    # a synchronous reset puts one gate in front of each stage: the stage is a first stage
    # unless that gate takes a flop of its own synchronizer
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set flop [$source getInst]
        if {[$source isOutputSignal] && [dict exists $domain_of $flop] && [scan_sync_flop [$flop getName]]
            && [string equal -length [string length $prefix] $prefix [$flop getName]]} {
          return 0
        }
      }
    }
    return 1
  }
  if {$driver ne "NULL" && [dict exists $domain_of $driver]} {
    return [expr {[dict get $domain_of $driver] ne [dict get $domain_of $inst]}]
  }
  return 0
}

# the flop behind a first stage: on its Q net, or behind one gate where a synchronous reset
# sits between the stages
proc scan_second_stage {first domain_of} {
  set domain [dict get $domain_of $first]
  set q_net [[$first findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of $load]
        && [dict get $domain_of $load] eq $domain} {
      return $load
    }
  }
  if {![scan_sync_flop [$first getName]]} {
    return "NULL"
  }
  foreach iterm [$q_net getITerms] {
    set gate [$iterm getInst]
    if {[dict exists $domain_of $gate] || ![$iterm isInputSignal]} {
      continue
    }
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load_iterm [[$output getNet] getITerms] {
        set load [$load_iterm getInst]
        if {[[$load_iterm getMTerm] getName] eq "D" && [dict exists $domain_of $load]
            && [dict get $domain_of $load] eq $domain && [scan_sync_flop [$load getName]]} {
          return $load
        }
      }
    }
  }
  return "NULL"
}

proc scan_hilbert {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# stitching by location, after a first global placement

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains $::scan_chain_count

  set flops {}
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
      dict set domain_of $inst [scan_clock_root [$inst findITerm CLK]]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }
  foreach domain [lsort -unique [dict values $domain_of]] {
    if {![string match {*_clk} $domain]} {
      error "scan: flops on a clock that reaches no clock port ($domain)"
    }
  }

  # order each clock tree along a space-filling curve
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set span [expr {max([$core dx], [$core dy]) + 1}]
  set grid 1024
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set gx [expr {int(([$box xCenter] - $x0) * double($grid) / $span)}]
    set gy [expr {int(([$box yCenter] - $y0) * double($grid) / $span)}]
    lappend keyed [list [dict get $domain_of $inst] [scan_hilbert 10 $gx $gy] $inst]
  }
  set domains {}
  foreach domain [lsort -unique [dict values $domain_of]] {
    lappend domains [list $domain [llength [lsearch -all -exact [dict values $domain_of] $domain]]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $domains] {
    set domain [lindex $entry 0]
    foreach item [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $keyed $domain]] {
      lappend order [lindex $item 2]
    }
  }

  # keep each synchronizer's second stage right behind its first
  set first_stages [dict create]
  foreach inst $flops {
    if {[scan_first_stage $inst $domain_of]} {
      dict set first_stages $inst 1
    }
  }
  dict for {first unused} $first_stages {
    set second [scan_second_stage $first $domain_of]
    if {$second eq "NULL"} {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }

  # cut into chains of equal length, never behind a first stage
  set cuts {0}
  for {set chain 1} {$chain < $chains} {incr chain} {
    set cut [expr {($total * $chain) / $chains}]
    while {[dict exists $first_stages [lindex $order [expr {$cut - 1}]]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $total
  if {[dict exists $first_stages [lindex $order end]]} {
    error "scan: the last flop is a synchronizer's first stage"
  }

  set latch_master [$db findMaster $::lockup_latch]
  lassign $::tie_high_cell tie_name tie_pin
  set tie_master [$db findMaster $tie_name]
  set scan_en [scan_port_net $block scan_en]
  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    lappend lengths [llength $members]

    set scan_in [scan_port_net $block "scan_in\[$chain\]"]
    if {[llength [$scan_in getITerms]] > 0} {
      error "scan: scan_in\[$chain\] already drives cells"
    }
    set previous "NULL"
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_en
      if {$previous eq "NULL"} {
        [$inst findITerm SCD] connect $scan_in
      } elseif {[dict get $domain_of $previous] eq [dict get $domain_of $inst]} {
        [$inst findITerm SCD] connect [scan_output_net $previous Q]
      } else {
        # a low-transparent latch holds the last bit of the launching tree for half a shift cycle
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm $tie_pin] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect [scan_output_net $previous Q]
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        [$inst findITerm SCD] connect $latch_net
        set location [$previous getLocation]
        foreach cell [list $latch $tie] {
          $cell setLocation {*}$location
          $cell setPlacementStatus PLACED
        }
        incr lockups
      }
      set previous $inst
    }

    # the port was tied low in the netlist
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    # scan_out reads low outside shift, as the RTL ties it, so that no unreset flop shows at the port
    lassign $::scan_out_gate gate_name gate_data gate_enable gate_output
    set gate [odb::dbInst_create $block [$db findMaster $gate_name] "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm $gate_data] connect [scan_output_net $previous Q]
    [$gate findITerm $gate_enable] connect $scan_en
    [$gate findITerm $gate_output] connect $gated_net
    $scan_out connect $gated_net
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED
  }

  set wire 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    set a [$previous getBBox]
    set b [$next getBBox]
    incr wire [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "scan: %d flops in %d chains of %d to %d, %d lockup latches, %.0f um between flops" \
    $total $chains $shortest $longest $lockups [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  if {$longest - $shortest > $::scan_balance * $total / $chains} {
    error "scan: chains out of balance"
  }
  return $lockups
}
