source flow/settings.tcl

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set spef_file $::env(PATHS_SPEF)
set out_dir $::env(PATHS_DIR)
set path_count 10
if {[info exists ::env(PATHS_COUNT)]} {
  set path_count $::env(PATHS_COUNT)
}
set checks {setup hold}
if {[info exists ::env(PATHS_CHECKS)]} {
  set checks $::env(PATHS_CHECKS)
}
# with PATHS_FAILING set, every failing endpoint is listed in place of the worst few
set failing [expr {[info exists ::env(PATHS_FAILING)] && $::env(PATHS_FAILING)}]
set mode_sdc [dict get [dict create func $sdc_file shift $shift_sdc_file] $mode]
file mkdir $out_dir

# one corner a session, since with several loaded the clock latencies mix them; the SRAMs
# are characterized at -55 C for the fast corner
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [view_file lib ${master}_[dict get $sram_corners $corner].lib]
}

# layout
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# the SDC takes its port budgets from the registers' clock arrival, so the parasitics are
# read before it, and again after it because its output loads are timed only then
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

set_cmd_units -time ns
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set core_period [get_property [get_clocks core_clk] period]

# full paths per group, then the worst of all groups one line each
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set search [list -path_delay $side -group_path_count $path_count -sort_by_slack]
  if {$failing} {
    set search [list -path_delay $side -group_path_count 1000000 -slack_max 0 -sort_by_slack]
  }
  report_checks {*}$search -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4 \
    > $out_dir/$check.rpt

  set worst [worst_slack -$side]
  set list [open $out_dir/$check.tsv w]
  puts $list "corner\t$corner"
  puts $list "mode\t$mode"
  puts $list "core_period\t$core_period"
  puts $list "check\t$check"
  puts $list "worst\t$worst"

  # a later search frees these path ends, so nothing else is timed while they are read
  set ends [find_timing_paths {*}$search]
  if {$failing} {
    puts $list "tns\t[total_negative_slack -$side]"
    set failing_ends {}
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        lappend failing_ends $end
      }
    }
    set ends $failing_ends
  } else {
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
  }
  set rank 0
  foreach end $ends {
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    puts $list [join [list path [incr rank] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      {*}$clocks] \t]
  }
  puts $list "paths\t$rank"
  close $list
  puts "report_paths: $check $rank paths, worst $worst ns"
}
