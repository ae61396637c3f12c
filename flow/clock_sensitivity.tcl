source flow/settings.tcl

# how each clock buffer or inverter near the watched registers moves their clock arrival when it
# takes the next smaller or larger drive, at three corners on sign-off's parasitics; the three
# corners share one session, which gives the same arrivals as a session a corner here, since no
# clock is generated
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set depth $::env(CLOCK_DEPTH)
set out_file $::env(CLOCK_OUT)

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner [view_file lib ${master}_[dict get $sram_corners $corner].lib]
  }
}
read_db $::env(CLOCK_LAYOUT)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/$corner.spef
}
set block [ord::get_db_block]

proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    error "clock_sensitivity: no rising $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# watched pins: the port and crossing registers that the clock report names, and every SRAM
# clock pin, which must stay where it is
set watched {}
set channel [open $::env(CLOCK_PINS)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] clock pin kind
  if {$clock eq "clock"} {
    continue
  }
  lappend watched [list $clock [get_pins $pin] $pin $kind]
}
close $channel
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    with_output_to_variable text {report_arrival -scene slow_1p08V_125C $pin}
    if {[regexp {\((\S+) \^\) r [0-9]} $text -> clock]} {
      lappend watched [list $clock $pin [get_full_name $pin] sram]
    }
  }
}

proc arrivals {} {
  set row {}
  foreach corner $::corners {
    foreach entry $::watched {
      lappend row [format %.5f [rise_arrival [lindex $entry 1] [lindex $entry 0] $corner]]
    }
  }
  return $row
}

# candidates: the buffers and inverters up to the given depth above each watched register,
# through clock gates but not into them
set candidates [dict create]
foreach entry $watched {
  if {[lindex $entry 3] eq "sram"} {
    continue
  }
  set name [lindex $entry 2]
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  for {set level 0} {$level < $depth} {incr level} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      break
    }
    dict set candidates [$inst getName] $master
    set iterm [$inst findITerm A]
  }
}
puts "clock_sensitivity: [llength $watched] watched pins, [dict size $candidates] candidate cells"

set out [open $out_file w]
puts $out [join [concat cell master [lmap corner $corners {
  join [lmap entry $::watched {string cat $corner : [lindex $entry 2]}] \t
}]] \t]
puts $out [join [concat - - [arrivals]] \t]
set drives {1 2 4 8 16}
dict for {name master} $candidates {
  regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive
  set index [lsearch $drives $drive]
  foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
    if {$other < 0 || $other >= [llength $drives]} {
      continue
    }
    replace_cell [get_cells $name] ${family}_[lindex $drives $other]
    puts $out [join [concat $name ${family}_[lindex $drives $other] [arrivals]] \t]
    replace_cell [get_cells $name] $master
  }
}
close $out
