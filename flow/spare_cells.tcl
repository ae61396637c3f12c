# Spare cells for later metal-only changes, placed after global placement. The clusters are
# shared out between the units in proportion to their cells and spread over each unit's
# area: a unit's cells are grouped around as many centres as it gets clusters, and each
# cluster stands at the unit's cell nearest its centre. Every input is tied low, the flop's
# clock and reset too, so the flops stay out of the clock trees and the scan chains and hold
# 0. The tie groups are formed again with the design's own ties.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

# units by instance name
set unit_cells [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_fit\.u_[a-z]+|u_estimator\.g_lane\[\d+\]|u_[a-z_]+)[.\[]} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend unit_cells $unit [list [$box xCenter] [$box yCenter]]
}

# clusters per unit by largest remainder
set cell_total 0
dict for {unit cells} $unit_cells {
  incr cell_total [llength $cells]
}
set shares {}
set given 0
dict for {unit cells} $unit_cells {
  set exact [expr {double($spare_cluster_count) * [llength $cells] / $cell_total}]
  set whole [expr {int($exact)}]
  incr given $whole
  lappend shares [list $unit $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $spare_cluster_count} {incr index} {
  lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
  incr given
}

# centres by a few rounds of k-means from cells evenly spaced along x
set sites {}
foreach share [lsort -index 0 $shares] {
  lassign $share unit count
  if {$count == 0} {
    continue
  }
  set cells [lsort -integer -index 0 [dict get $unit_cells $unit]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $cells [expr {($index * 2 + 1) * [llength $cells] / (2 * $count)}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach cell $cells {
      lassign $cell x y
      set best 0
      set best_distance {}
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members > 0} {
        lset centres $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      incr index
    }
  }
  # a centre may fall between the unit's two channels, so the cluster takes the nearest cell's place
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set best {}
    set best_distance {}
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend sites [list $unit {*}$best]
  }
}

# cells, inputs tied low
lassign $tie_low_cell tie_name tie_pin
set spare_tie [odb::dbInst_create $spare_block [$spare_db findMaster $tie_name] spare_tie]
set spare_net [odb::dbNet_create $spare_block spare_tie_low]
[$spare_tie findITerm $tie_pin] connect $spare_net
lassign [lindex $sites 0] -> tie_x tie_y
$spare_tie setLocation $tie_x $tie_y
$spare_tie setPlacementStatus PLACED
set spare_count 0
set spare_area 0
set cluster 0
foreach site $sites {
  lassign $site unit x y
  set member 0
  foreach {cell count} $spare_cluster {
    set master [$spare_db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $cell"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $spare_block $master spare_${cluster}_$member]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $spare_net
        }
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      incr spare_count
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      incr member
    }
  }
  incr cluster
}
set spare_dbu [$spare_block getDbUnitsPerMicron]
puts "spare_cells: $spare_count cells in $cluster clusters,\
  [format %.1f [expr {double($spare_area) / $spare_dbu / $spare_dbu}]] um2"
foreach share [lsort -index 0 $shares] {
  puts "spare_cells: [lindex $share 0] [lindex $share 1] clusters"
}
