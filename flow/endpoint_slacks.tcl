source flow/settings.tcl

# every setup endpoint's slack at the slow corner, func mode, on sign-off's parasitics
set def_file $::env(SLACK_DEF)
set spef_file $::env(SLACK_SPEF)
set out_file $::env(SLACK_OUT)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty [view_file lib ${master}_slow_1p08V_125C.lib]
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
set_cmd_units -time ns

set table [open $out_file w]
puts $table "endpoint\tslack_ns\tstartpoint"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -sort_by_slack]
foreach end $ends {
  puts $table [join [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]] \t]
}
close $table
puts "endpoint_slacks: [llength $ends] endpoints, worst [worst_slack -max] ns"
