source flow/settings.tcl

# one corner a session: with several loaded, a model takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set views_dir $::env(VIEW_DIR)
}
set scratch_dir $::env(VIEW_SCRATCH)

read_db $build_dir/final.odb

# SRAMs are characterized at -55 C for the fast corner
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [view_file lib ${master}_[dict get $sram_corners $corner].lib]
}

# the flow's rules are nominal only, and the PDK's minimum and maximum sets lie about 2.5
# times above them, so the slow and fast corners scale the nominal capacitance by the
# spread of those sets, as sign-off does, and keep the resistance
set capacitance_scales {
  slow_1p08V_125C 1.12
  typ_1p20V_25C 1.0
  fast_1p32V_m40C 0.88
}
set scale [dict get $capacitance_scales $corner]
set rules_file $scratch_dir/rcx_$corner.rules
set nominal [open $rcx_rules_file]
set scaled [open $rules_file w]
set section ""
set in_table 0
while {[gets $nominal line] >= 0} {
  regexp {^Metal \d+ (\w+)} $line -> section
  if {[string match "DIST count*" $line]} {
    set in_table 1
  } elseif {[string match "END DIST*" $line]} {
    set in_table 0
  } elseif {$in_table && $section ne "RESOVER" && [llength $line] == 4} {
    lassign $line distance coupling fringe resistance
    set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
  }
  puts $scaled $line
}
close $nominal
close $scaled

extract_parasitics -ext_model_file $rules_file
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# the constraints without their driving cells, which the model would add to every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the SDC's output loads are timed only once the parasitics are read again
read_spef $views_dir/${design}_$corner.spef

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
