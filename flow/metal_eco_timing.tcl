# Slack of the paths that a metal-only change touches, at one corner, on sign-off's parasitics:
# the worst setup and hold path through each changed net and into each reconnected pin.
# Objects missing from a layout (the new nets in the start layout) are listed as absent.
source flow/settings.tcl

set corner $::env(ECO_TIMING_CORNER)
set spef_file $::env(ECO_TIMING_SPEF)
set out_file $::env(ECO_TIMING_OUT)
set nets [split [string trim [read [open $::env(ECO_TIMING_NETS)]]] \n]
set pins [split [string trim [read [open $::env(ECO_TIMING_PINS)]]] \n]

# one corner a session; the SRAMs are characterized at -55 C for the fast corner
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [view_file lib ${master}_[dict get $sram_corners $corner].lib]
}
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# parasitics before and after the constraints, as in the path reports
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set_cmd_units -time ns

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

set out [open $out_file w]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $out "$corner\tnet\t$name\tabsent\tabsent"
    continue
  }
  puts $out "$corner\tnet\t$name\t[worst max -through $net]\t[worst min -through $net]"
}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] == 0} {
    error "metal_eco_timing: no pin $name"
  }
  puts $out "$corner\tpin\t$name\t[worst max -to $pin]\t[worst min -to $pin]"
}
close $out
