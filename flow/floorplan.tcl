source flow/settings.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[$db getTech] getManufacturingGrid]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc to_grid {value} {
  return [expr {int(round($value * $::dbu / $::grid)) * $::grid}]
}

# macros by master and instance path
set macro_inst [dict create]
foreach {role master pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $role matches [llength $found] instances of $master"
  }
  dict set macro_inst $role [lindex $found 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [dict values $macro_inst] $inst] < 0} {
    error "floorplan: block [$inst getName] has no place in the floorplan"
  }
}

proc macro_size {role} {
  set master [[dict get $::macro_inst $role] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# macro places in core coordinates, by rule
proc macro_layout {width height} {
  set layout [dict create]
  foreach {row orient edge} [list $::north_row $::north_orient top $::south_row $::south_orient bottom] {
    set used 0.0
    foreach role $row {
      set used [expr {$used + [lindex [macro_size $role] 0]}]
    }
    set gap [expr {($width - $used) / max(1, [llength $row] - 1)}]
    set x 0.0
    foreach role $row {
      lassign [macro_size $role] w h
      set y [expr {$edge eq "top" ? $height - $h : 0.0}]
      dict set layout $role [list $x $y $w $h $orient $edge]
      set x [expr {$x + $w + $gap}]
    }
  }
  lassign $::island_top top_role top_orient
  lassign $::island_bottom bottom_role bottom_orient
  lassign $::east_macro east_role east_orient
  lassign [macro_size $top_role] top_w top_h
  lassign [macro_size $bottom_role] bottom_w bottom_h
  lassign [macro_size $east_role] east_w east_h
  set east_x [expr {$width - $east_w}]
  set island_h [expr {$top_h + $::island_gap + $bottom_h}]
  set island_y [expr {($height - $island_h) / 2.0}]
  set island_center [expr {$east_x / 2.0}]
  dict set layout $bottom_role [list [expr {$island_center - $bottom_w / 2.0}] $island_y $bottom_w $bottom_h $bottom_orient island]
  set top_y [expr {$island_y + $bottom_h + $::island_gap}]
  dict set layout $top_role [list [expr {$island_center - $top_w / 2.0}] $top_y $top_w $top_h $top_orient island]
  dict set layout $east_role [list $east_x [expr {$top_y + $top_h - $east_h}] $east_w $east_h $east_orient east]
  return $layout
}

proc keepout_boxes {layout width height} {
  set boxes {}
  set k $::macro_keepout
  dict for {role place} $layout {
    lassign $place x y w h
    lappend boxes [list [expr {max(0.0, $x - $k)}] [expr {max(0.0, $y - $k)}] \
      [expr {min($width, $x + $w + $k)}] [expr {min($height, $y + $h + $k)}]]
  }
  return $boxes
}

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# standard-cell area with scan flops
set twins [dict create {*}$scan_twins]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set master [$db findMaster [dict get $twins $name]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# core from the start utilization over the area left by macros and keep-outs
if {[llength $core_size] == 2} {
  lassign $core_size core_w core_h
} else {
  set blocked 0.0
  for {set pass 0} {$pass < 20} {incr pass} {
    set core_area [expr {$cell_area / $start_utilization + $blocked}]
    set core_w [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
    set core_h [snap [expr {$core_w / $aspect_ratio}] $row_height]
    set layout [macro_layout $core_w $core_h]
    set blocked [union_area [keepout_boxes $layout $core_w $core_h]]
  }
}
set layout [macro_layout $core_w $core_h]
set blocked [union_area [keepout_boxes $layout $core_w $core_h]]
set free_area [expr {$core_w * $core_h - $blocked}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros and keep-outs %.0f um2, start utilization %.2f%%" \
  $core_w $core_h $cell_area $blocked [expr {100.0 * $cell_area / $free_area}]]

# macros inside the core, and a channel between the keep-outs of different rows
dict for {role place} $layout {
  lassign $place x y w h orient group
  if {$x < -1e-6 || $y < -1e-6 || $x + $w > $core_w + 1e-6 || $y + $h > $core_h + 1e-6} {
    error "floorplan: $role does not fit in the core"
  }
  dict for {other other_place} $layout {
    lassign $other_place ox oy ow oh other_orient other_group
    set space [expr {$group eq $other_group ? 0.0 : 2 * $macro_keepout}]
    if {$other ne $role && $x < $ox + $ow + $space && $ox < $x + $w + $space
        && $y < $oy + $oh + $space && $oy < $y + $h + $space} {
      error "floorplan: $role and $other leave no channel"
    }
  }
}

lassign $core_margin core_x core_y
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_w + 2 * $core_x}] [expr {$core_h + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]] \
  -site $site

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
dict for {role place} $layout {
  lassign $place x y w h orient
  set inst [dict get $macro_inst $role]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs as cut rows and placement blockages, with no tap cells because the kit has none
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
foreach box [keepout_boxes $layout $core_w $core_h] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [to_grid [expr {$core_x + $x1}]] [to_grid [expr {$core_y + $y1}]] \
    [to_grid [expr {$core_x + $x2}]] [to_grid [expr {$core_y + $y2}]]
}

# pins
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

proc place_edge_pins {edge patterns low high} {
  set names [expand_ports $patterns]
  set count [llength $names]
  if {$edge eq "south"} {
    set layer $::pin_layer_vertical
    set pitch $::pin_pitch_vertical
    set track $::track_pitch_x
  } else {
    set layer $::pin_layer_horizontal
    set pitch $::pin_pitch_horizontal
    set track $::track_pitch_y
  }
  set length [expr {($count - 1) * $pitch}]
  if {$length > $high - $low} {
    error "floorplan: $count $edge pins need [format %.1f $length] um, the edge has [format %.1f [expr {$high - $low}]]"
  }
  set start [expr {round((($low + $high - $length) / 2.0) / $track) * $track}]
  set die [$::block getDieArea]
  set width [microns [[[$::db getTech] findLayer $layer] getWidth]]
  set size [expr {$edge eq "south" ? [list $width $::pin_length] : [list $::pin_length $width]}]
  set index 0
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west {set location [list [expr {$::pin_length / 2.0}] $along]}
      east {set location [list [expr {[microns [$die xMax]] - $::pin_length / 2.0}] $along]}
      south {set location [list $along [expr {$::pin_length / 2.0}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  return $count
}

proc macro_edge {role side} {
  lassign [dict get $::layout $role] x y w h
  switch $side {
    left {return [expr {$::core_x + $x}]}
    right {return [expr {$::core_x + $x + $w}]}
    bottom {return [expr {$::core_y + $y}]}
    top {return [expr {$::core_y + $y + $h}]}
  }
}

set clearance $pin_macro_clearance
set west_low [expr {[macro_edge [lindex $south_row 0] top] + $clearance}]
set west_high [expr {[macro_edge [lindex $north_row 0] bottom] - $clearance}]
set east_low [expr {[macro_edge [lindex $east_macro 0] top] + $clearance}]
set east_high [expr {[macro_edge [lindex $north_row end] bottom] - $clearance}]
set south_low [expr {[macro_edge [lindex $south_row 0] right] + $clearance}]
set south_high [expr {[macro_edge [lindex $south_row 1] left] - $clearance}]
set placed [expr {[place_edge_pins west $west_pins $west_low $west_high]
  + [place_edge_pins east $east_pins $east_low $east_high]
  + [place_edge_pins south $south_pins $south_low $south_high]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place on an edge"
}

scan_swap_flops

source flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
