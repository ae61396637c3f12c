source flow/settings.tcl

# one layout at the typical corner, on sign-off's parasitics and the workload's pin activity
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set out_file $::env(POWER_OUT)

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty [view_file lib ${master}_typ_1p20V_25C.lib]
}
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
  read_lef $lef
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set_cmd_units -time ns -capacitance pF

# the activity file names each pin with dots for hierarchy, and gives transitions per second
# and the share of time high
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $activity_file

report_power
set block [ord::get_db_block]

# clock network: every cell reached from a clock port before a register, an SRAM or a gate's
# data pin
set clock_cells [dict create]
set clock_nets [dict create]
set frontier {}
foreach port {core_clk axil_clk dfe_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp)_} $master] || ($master eq "sg13g2_slgcp_1" && $pin ne "CLK")} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}

# register clock pins: switching power of their own pin capacitance on the clock nets, with
# the capacitance in pF and the activity in transitions a second
set volts 1.2
set clock_pin_w 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![get_property $inst is_sequential] || [string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  set density [lindex [get_property $pin activity] 0]
  set lib_pin [get_lib_pins [get_property $inst ref_name]/CLK]
  set capacitance [get_property $lib_pin capacitance]
  set clock_pin_w [expr {$clock_pin_w + 0.5 * $capacitance * 1e-12 * $volts * $volts * $density}]
}

# unit of a cell without hierarchy: the first named cell behind its output, else in front of
# its inputs
proc named_unit {name} {
  if {[string first . $name] >= 0} {
    return $name
  }
  return ""
}

proc unit_of {inst} {
  set seen [dict create]
  set level [list $inst]
  for {set depth 0} {$depth < 6 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          set name [$other getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          if {[named_unit $name] ne ""} {
            return $name
          }
          lappend next $other
        }
      }
    }
    set level $next
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [named_unit [[$driver getInst] getName]] ne ""} {
          return [[$driver getInst] getName]
        }
      }
    }
  }
  return ""
}

set table [open $out_file w]
puts $table "instance\tcell\tclock\tunit_of\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  set name [$inst getName]
  set power [sta::instance_power [sta::find_instance $name] $scene]
  set unit_name [expr {[named_unit $name] ne "" ? $name : [unit_of $inst]}]
  puts $table [join [list $name $master [dict exists $clock_cells $name] $unit_name {*}[lrange $power 0 2]] \t]
}
close $table
puts "power_breakdown: register_clock_pins_w $clock_pin_w"
puts "power_breakdown: [dict size $clock_cells] clock network cells, [dict size $clock_nets] clock nets"
