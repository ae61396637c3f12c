source flow/settings.tcl

# round inputs, named by make
set start_db $::env(ECO_START)
set edit_file $::env(ECO_EDITS)
set round_dir $::env(ECO_OUT)
file mkdir $round_dir

# edits, one command a line, each with a trailing ;# comment naming the path that calls for it
set edits {}
set line_number 0
set edit_channel [open $edit_file]
while {[gets $edit_channel line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {![regexp {^(.*\S)\s*;#\s*\S} $text -> command] || ![info complete $command]} {
    error "eco: $edit_file:$line_number is not one command with a ;# comment naming its path"
  }
  lappend edits $line_number $command
}
close $edit_channel
puts "eco: [expr {[llength $edits] / 2}] edits in $edit_file"

read_db $start_db

# a power round also loads the typical corner, where sign-off takes power, with the
# workload's activity of its start
set power_activity ""
if {[info exists ::env(ECO_POWER_ACTIVITY)] && $::env(ECO_POWER_ACTIVITY) ne ""} {
  set power_activity $::env(ECO_POWER_ACTIVITY)
}
if {$power_activity eq ""} {
  define_corners slow fast
} else {
  define_corners slow fast typ
  read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $sram_masters {
    read_liberty -corner typ [view_file lib ${master}_typ_1p20V_25C.lib]
  }
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# constraints of the revision
set eco_core_mhz $::env(ECO_CORE_MHZ)
set eco_periods [list core_clk [expr {round(2e7 / $eco_core_mhz) / 2e4}] \
  axil_clk [expr {round(2e7 / $eco_core_mhz) / 1e4}]]
set ::env(CORE_MHZ) $eco_core_mhz
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set periods_read {}
foreach {clock period} $eco_periods {
  set actual [get_property [get_clocks $clock] period]
  if {abs($actual - $period) > 1e-5} {
    error "eco: $clock at $actual ns, where the revision needs $period ns"
  }
  lappend periods_read "$clock [format %.4f $actual] ns"
}
puts "eco: [join $periods_read {, }]"
read_sdc -mode shift $shift_sdc_file
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

source $layer_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# parasitics
# the layout tool's own extractor gives each net about 0.07 fF more for each pin than sign-off's,
# which costs about 0.1 ns of setup slack at the slow corner, so the layout is extracted in
# OpenROAD from its DEF with the kit's rules, as sign-off does; the slow and fast corners scale
# the nominal capacitance by the file's unit, as sign-off's files do
set corner_extraction {
  slow 1.12 {slow shift_slow}
  fast 0.88 {fast shift_fast}
}

proc extract_corners {} {
  set def_file $::round_dir/extract.def
  set spef $::round_dir/final.spef
  write_def $def_file
  file delete $spef
  set script [open $::round_dir/extract.tcl w]
  foreach lef [concat $::tech_lef $::cell_lef $::sram_lefs] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $def_file]
  puts $script [list extract_parasitics -ext_model_file $::rcx_rules_file]
  puts $script [list write_spef $spef]
  close $script
  exec openroad -no_init -no_splash -exit -threads 1 $::round_dir/extract.tcl >& $::round_dir/extract.log
  if {![file exists $spef]} {
    error "eco: no parasitics, see $::round_dir/extract.log"
  }

  set nominal [open $spef]
  set text [read $nominal]
  close $nominal
  foreach {corner scale scenes} $::corner_extraction {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text]} {
      error "eco: $spef has no *C_UNIT 1 PF line"
    }
    set corner_spef $::round_dir/final_$corner.spef
    set scaled [open $corner_spef w]
    puts -nonewline $scaled $scaled_text
    close $scaled
    foreach scene $scenes {
      read_spef -corner $scene $corner_spef
    }
  }
}

# sign-off's parasitics of the start, one file a corner, by the kit's corner names
set signoff_corners {
  slow slow_1p08V_125C
  shift_slow slow_1p08V_125C
  fast fast_1p32V_m40C
  shift_fast fast_1p32V_m40C
}

proc read_signoff_parasitics {dir} {
  set corners $::signoff_corners
  if {$::power_activity ne ""} {
    lappend corners typ typ_1p20V_25C
  }
  foreach {scene corner} $corners {
    set spef $dir/$corner.spef
    if {![file exists $spef]} {
      error "eco: no sign-off parasitics $spef"
    }
    read_spef -corner $scene $spef
  }
}

# the activity file names pins with dots for hierarchy, in transitions a second
proc read_power_activity {file} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  namespace eval ::so {}
  uplevel #0 [list source $file]
}

proc design_power_mw {} {
  return [expr {[lindex [sta::design_power [sta::find_scene typ]] 3] * 1e3}]
}

proc report_round {stage} {
  foreach scene $::scenes {
    foreach delay {max min} {
      puts "$stage: $delay in $scene"
      report_checks -path_delay $delay -scenes $scene -format slack_only
    }
  }
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# the start on the flow's own extraction, then on sign-off's parasitics where make names
# them: the edits are chosen on the latter, and the two reports give the timers' gap
extract_corners
with_output_to_variable start_flow_report {report_round start_flow}
puts $start_flow_report
# worst slack over the modes' scenes, which leaves out a power round's typical scene
proc scenes_worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -$side -scene $scene}]]
}
set start_flow_worst [list [scenes_worst max] [scenes_worst min]]
set signoff_spef_dir ""
if {[info exists ::env(ECO_SIGNOFF_SPEF)] && $::env(ECO_SIGNOFF_SPEF) ne ""} {
  set signoff_spef_dir $::env(ECO_SIGNOFF_SPEF)
}
set start_report ""
if {$signoff_spef_dir ne ""} {
  read_signoff_parasitics $signoff_spef_dir
  if {$power_activity ne ""} {
    read_power_activity $power_activity
    puts [format "eco: power at the start %.4f mW, the layout tool's figure at the typical corner" [design_power_mw]]
  }
  with_output_to_variable start_report {report_round start}
  puts $start_report
  puts [format "eco: timer gap at the start, flow less sign-off parasitics: setup %+.4f ns, hold %+.4f ns" \
    [expr {[lindex $start_flow_worst 0] - [scenes_worst max]}] [expr {[lindex $start_flow_worst 1] - [scenes_worst min]}]]
}

# snapshots of places and connections, to find what the edits touched
proc places {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc connections {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# pins of like function on one cell, such as the inputs of a nand2, trade nets
proc swap_pins {instance first second} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "swap_pins: no instance $instance"
  }
  set first_iterm [$inst findITerm $first]
  set second_iterm [$inst findITerm $second]
  if {$first_iterm eq "NULL" || $second_iterm eq "NULL"} {
    error "swap_pins: $instance has no pin $first or $second"
  }
  if {![$first_iterm isInputSignal] || ![$second_iterm isInputSignal]} {
    error "swap_pins: $first and $second of $instance are not both inputs"
  }
  set first_net [$first_iterm getNet]
  set second_net [$second_iterm getNet]
  $first_iterm disconnect
  $second_iterm disconnect
  $first_iterm connect $second_net
  $second_iterm connect $first_net
}

# sizing along every path under the guard band, worst path first: each cell on it, slowest
# stage first, takes the next larger drive of its own family where that raises the path's
# slack and leaves the worst slack no lower; registers, clock cells, ties and diodes stay
proc size_up_paths {guard_band limit} {
  set sized [dict create]
  for {set pass 1} {$pass <= 3 && [dict size $sized] < $limit} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -slack_max $guard_band -sort_by_slack]
    set kept 0
    foreach end $ends {
      set end_pin [get_property $end endpoint]
      set stages {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin]]
        }
        set previous $arrival
      }
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {[get_property $end_pin slack_max] >= $guard_band || [dict size $sized] >= $limit} {
          break
        }
        set cell [get_cells -of_objects [get_pins [lindex $stage 1]]]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]
            || [string match clkbuf_* $name] || ![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]
            || $family in {sg13g2_tiehi sg13g2_tielo sg13g2_antennanp}} {
          continue
        }
        set larger {}
        foreach lib_cell [get_lib_cells -quiet */${family}_*] {
          set candidate [get_property $lib_cell name]
          if {[regexp "^${family}_(\\d+)\$" $candidate -> size] && $size > $drive && $candidate ni $::dont_use_cells} {
            lappend larger [list $size $candidate]
          }
        }
        foreach option [lsort -unique -integer -index 0 $larger] {
          set end_before [get_property $end_pin slack_max]
          set worst_before [worst_slack -max]
          replace_cell $cell [lindex $option 1]
          if {[get_property $end_pin slack_max] > $end_before + 0.001 && [worst_slack -max] >= $worst_before - 1e-6} {
            dict set sized $name [lindex $option 1]
            incr kept
            break
          }
          replace_cell $cell $master
        }
      }
    }
    puts "size_up_paths: pass $pass, [llength $ends] paths under $guard_band ns, $kept cells sized up"
    if {$kept == 0} {
      break
    }
  }
  puts "size_up_paths: [dict size $sized] cells sized up, worst setup slack [worst_slack -max] ns"
}

# endpoints under a slack, setup in the slow scene, by class and by the unit that holds them
proc endpoint_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[get_property $start is_port]} {
    return "input port"
  }
  if {[get_property $finish is_port]} {
    return "output port"
  }
  set start_cell [get_property [get_property $start instance] ref_name]
  if {[string match RM_IHPSG13_* $start_cell]} {
    return "SRAM read"
  }
  return "register to register"
}

proc endpoint_unit {end} {
  regsub {\$.*$} [lindex [split [get_full_name [get_property $end endpoint]] /] 0] {} register
  set dot [string last . $register]
  return [expr {$dot < 0 ? "top" : [string range $register 0 [expr {$dot - 1}]]}]
}

proc report_endpoints_under {stage limit} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -slack_max $limit -sort_by_slack]
  set counts [dict create]
  foreach end $ends {
    dict incr counts "[endpoint_class $end]\t[endpoint_unit $end]"
  }
  puts "$stage: [llength $ends] setup endpoints in slow under $limit ns"
  dict for {key count} $counts {
    puts "$stage: under $limit ns\t$count\t$key"
  }
  return [llength $ends]
}

# power recovery at the workload's activity on the typical scene: candidates are taken in the
# order of their power at the start, and an edit is kept where setup in every scene stays at or
# above the guard band, hold at or above the floor, and no slew, capacitance or fanout limit is
# broken that was met before; the power is taken before and after each pass only, because any
# edit makes the timer propagate the activity through the whole netlist again
proc cells_power {names} {
  set scene [sta::find_scene typ]
  set total 0.0
  foreach name [lsort -unique $names] {
    set total [expr {$total + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
  }
  return $total
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc edit_holds {guard_band hold_floor limits} {
  if {[worst_slack -max] < $guard_band || [worst_slack -min] < $hold_floor} {
    return 0
  }
  foreach now [limit_violations] before $limits {
    if {$now > $before} {
      return 0
    }
  }
  return 1
}

# for the layout tool's own repair: what a power round leaves as it is
proc protect_frozen_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_recoverable $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "protect_frozen_cells: $count cells set dont_touch"
}

# the clock network: every buffer, inverter and clock gate reached from a clock port before a
# register, an SRAM or a data pin
proc clock_network_cells {} {
  set cells [dict create]
  set seen [dict create]
  set frontier [lmap port {core_clk axil_clk dfe_clk} {[$::block findBTerm $port] getNet}]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} $master]
          || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  return $cells
}

proc is_recoverable {inst} {
  if {![info exists ::clock_cells]} {
    set ::clock_cells [clock_network_cells]
  }
  set name [$inst getName]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$inst isDoNotTouch] && ![dict exists $::clock_cells $name]
    && ![regexp {^(hold|input|output)\d+$} $name]
    && ![regexp {^sg13g2_(s?dfr|dl|s?lgcp|tie|antenna|fill)} [$master getName]]}]
}

# repair buffers whose driver can take their loads: the loads move to the buffer's input net,
# and the buffer goes; a buffer on a clock net, a port's net or after a macro stays
proc bypass_buffers {guard_band hold_floor limit} {
  set limits [limit_violations]
  set power_before [design_power_mw]
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire)\d+$} $name]
        && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && [is_recoverable $inst]} {
      lappend candidates [list [cells_power [list $name]] $name]
    }
  }
  set removed {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {[llength $removed] >= $limit} {
      break
    }
    set name [lindex $candidate 1]
    set inst [$::block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0
        || [$in_net getSigType] eq "CLOCK" || [$out_net getSigType] eq "CLOCK"} {
      continue
    }
    set drivers [lmap iterm [$in_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] isBlock]
        || [llength [$in_net getITerms]] - 2 + [llength $loads] > 8} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    if {[edit_holds $guard_band $hold_floor $limits]} {
      lappend removed $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    } else {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
    }
  }
  puts [format "bypass_buffers: %d of %d buffers removed, setup %.4f ns, hold %.4f ns, power %.4f to %.4f mW" \
    [llength $removed] [llength $candidates] [worst_slack -max] [worst_slack -min] $power_before [design_power_mw]]
}

# a cell that drives an SRAM pin: the macros' input slew limit of 0.595 ns at the slow corner is
# the tightest, and in a first round three PINV data pins went over it once the nets of their
# sized-down driver were routed again
proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

# every cell that may change takes the smallest drive of its family that passes, highest power
# first; registers, clock cells, ties, diodes, hold and port buffers, macros and the cells that
# drive macros stay
proc size_down_cells {guard_band hold_floor limit} {
  set limits [limit_violations]
  set power_before [design_power_mw]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {[is_recoverable $inst] && ![drives_macro $inst] && [regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName]]} {
      lappend candidates [list [cells_power [list [$inst getName]]] [$inst getName]]
    }
  }
  set sized 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$sized >= $limit} {
      break
    }
    set name [lindex $candidate 1]
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive
    set smaller {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      set option [get_property $lib_cell name]
      if {[regexp "^${family}_(\\d+)\$" $option -> size] && $size < $drive && $option ni $::dont_use_cells} {
        lappend smaller [list $size $option]
      }
    }
    if {[llength $smaller] == 0} {
      continue
    }
    set cell [sta::find_instance $name]
    foreach option [lsort -integer -index 0 -unique $smaller] {
      replace_cell $cell [lindex $option 1]
      if {[edit_holds $guard_band $hold_floor $limits]} {
        incr sized
        break
      }
      replace_cell $cell $master
    }
  }
  puts [format "size_down_cells: %d of %d cells sized down, setup %.4f ns, hold %.4f ns, power %.4f to %.4f mW" \
    $sized [llength $candidates] [worst_slack -max] [worst_slack -min] $power_before [design_power_mw]]
}

set near_slack 0.1
report_endpoints_under start $near_slack

set resized {}
set added {}
set removed {}
set moved {}
set touched_nets {}

if {[llength $edits] == 0} {
  puts "eco: no edits, so the start is written out as it is"
} else {
  remove_fillers
  set places_before [places]
  set connections_before [connections]

  global_route -start_incremental
  foreach {line_number command} $edits {
    puts "eco: $command"
    if {[catch {uplevel #0 $command} message]} {
      error "eco: $edit_file:$line_number: $message"
    }
  }

  # a trial stops after its edits, with the power and timing that they leave
  if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
    set trial_report [format "eco: trial %s: setup %.4f ns, hold %.4f ns, slew, capacitance and fanout violations %s" \
      [file rootname [file tail $edit_file]] [scenes_worst max] [scenes_worst min] [limit_violations]]
    if {$power_activity ne ""} {
      append trial_report [format ", power %.4f mW" [design_power_mw]]
    }
    puts $trial_report
    exit
  }

  # legalize only the new and resized cells: the rest are locked where they stand
  set places_edited [places]
  dict for {name place} $places_edited {
    if {![dict exists $places_before $name]} {
      lappend added $name
    } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
      lappend resized $name
    }
  }
  dict for {name place} $places_before {
    if {![dict exists $places_edited $name]} {
      lappend removed $name
    }
  }
  set movable [dict create]
  foreach name [concat $added $resized] {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set places_after [places]
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [lrange $place 1 end] ne [lrange [dict get $places_before $name] 1 end]} {
      lappend moved $name
      if {![dict exists $movable $name]} {
        error "eco: $name moved, though the edits left it as it was"
      }
    }
  }

  # new wires for every net whose pins changed or moved
  set connections_after [connections]
  dict for {name pins} $connections_after {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      lappend touched_nets $name
    }
  }
  foreach name [lsort -unique [concat [dict keys $movable] $moved]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$net getName]
      }
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  if {[check_antennas] > 0} {
    repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin
    check_antennas
  }

  # fill before detailed routing, which then routes around it
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1

  # rerouted nets can break the antenna rules again, so repair and route until none is left
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $round_dir/route_drc_$pass.rpt -verbose 1
  }
  check_wiring
}

set counts [list resized [llength $resized] added [llength $added] removed [llength $removed] \
  moved [llength $moved] nets_rerouted [llength $touched_nets] antenna_violations [check_antennas]]
puts "eco: $counts"

write_db $round_dir/final.odb
write_def $round_dir/final.def
write_verilog $round_dir/final.v

# timing at the revision's periods on the extracted round
if {[llength $edits] > 0} {
  extract_corners
}
with_output_to_variable round_report {report_round round}
puts $round_report
report_endpoints_under round $near_slack
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set report [open $round_dir/timing.rpt w]
puts $report [join $periods_read ", "]
puts $report "edits [expr {[llength $edits] / 2}] from $edit_file, start $start_db"
dict for {name count} $counts {
  puts $report "$name $count"
}
puts $report "\n$start_report\n$round_report"
close $report
