# Metal-only change, routing session on a scratch copy: every wire of the layout becomes special
# wiring, which the router keeps as it stands, and only the new nets and the tapped nets'
# branches are routed, on Metal2 and Metal3. A tapped net keeps only its new pins here, and
# its branch ends on a pin placed on its own wire at the tap; the wiring is spliced back into
# the full DEF afterwards.
source flow/settings.tcl

set out_dir $::env(ECO_OUT)
set edit_file $::env(ECO_EDITS)
set top_layer Metal3
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set top_layer $::env(ECO_TOP_LAYER)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# routes and the pins that each tapped net gains
set routes [dict create]
set channel [open $out_dir/routes.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] net kind layer x y
  dict set routes $net [list $kind $layer $x $y]
}
close $channel
set new_pins [dict create]
set channel [open $edit_file]
while {[gets $channel line] >= 0} {
  set text [string trim [lindex [split $line #] 0]]
  if {$text ne ""} {
    lassign [split $text \t] instance pin net
    dict lappend new_pins $net [string map {\\ ""} $instance]/$pin
  }
}
close $channel

proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# nets to route
set anchors 0
dict for {net_name route} $routes {
  lassign $route kind layer x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_eco_route: no net $net_name"
  }
  if {$kind in {new rerouted}} {
    continue
  }
  set gained [dict get $new_pins $net_name]
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[lsearch -exact $gained $name] >= 0} {
      continue
    }
    if {$kind eq "driver" && [$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
  }
  hold_wiring $net
  if {$kind eq "tapped"} {
    set routing_layer [$tech findLayer $layer]
    set half [expr {[$routing_layer getWidth] / 2}]
    set bterm [odb::dbBTerm_create $net eco_tap_$anchors]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $routing_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    incr anchors
  }
}

# every other wire held
set held 0
set shapes_held 0
foreach net [$block getNets] {
  if {[dict exists $routes [$net getName]] || [$net isSpecial]} {
    continue
  }
  set count [hold_wiring $net]
  if {$count > 0} {
    incr held
    incr shapes_held $count
    $net setSpecial
  }
}
puts "metal_eco_route: [dict size $routes] nets to route, $anchors taps, $held nets with $shapes_held shapes held"

set_routing_layers -signal Metal2-$top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer -output_drc $out_dir/route_drc.rpt -verbose 1

# the held shapes go before the DEF is written, which then holds only the new wiring
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out_dir/routed_scratch.def
