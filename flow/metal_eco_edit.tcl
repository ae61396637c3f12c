# Metal-only change, first session: the listed connections on the routed start database. Wires
# are left as they are; the pieces that served a freed pin are cut from the DEF afterwards.
source flow/settings.tcl

set start_db $::env(ECO_START)
set edit_file $::env(ECO_EDITS)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

read_db $start_db
set block [ord::get_db_block]

# names as the netlist writes them; the database escapes brackets
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# edit rows: instance, pin, net
set rows {}
set channel [open $edit_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} {
    continue
  }
  set fields [split $text \t]
  if {[llength $fields] != 3} {
    error "metal_eco_edit: $edit_file:$line_number is not instance, pin and net"
  }
  lappend rows {*}$fields
}
close $channel

# dont_touch as it stands, for the database that the DEF will be read into
set touch [open $out_dir/dont_touch.tsv w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $touch "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $touch "net\t[$net getName]"
  }
}
close $touch

# connections
set freed {}
set tapped {}
set created {}
set lifted {}
foreach {instance pin net_name} $rows {
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} {
    error "metal_eco_edit: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco_edit: $instance has no pin $pin"
  }
  set spare [string match spare_* [$inst getName]]
  if {!$spare && ![$iterm isInputSignal]} {
    error "metal_eco_edit: $instance/$pin is neither a spare's pin nor an input"
  }
  if {$spare && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted [$inst getName]
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal_eco_edit: no net $net_name, and a new net's name starts with eco_"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  } elseif {[lsearch -exact $created $net_name] < 0 && [lsearch -exact $tapped [$net getName]] < 0} {
    lappend tapped [$net getName]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
    lappend freed [list [$inst getName] $pin [$old getName]]
  }
  $iterm connect $net
}
set lifted [lsort -unique $lifted]
puts "metal_eco_edit: [expr {[llength $rows] / 3}] connections, [llength $created] new nets,\
  [llength $tapped] tapped nets, [llength $freed] pins freed, dont_touch lifted on [llength $lifted] spares"

# the spares' old tie nets lose their dont_touch only where a pin left them
set touch [open $out_dir/dont_touch.tsv]
set kept {}
while {[gets $touch line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "inst" && [lsearch -exact $lifted $name] >= 0} {
    continue
  }
  if {$kind eq "net" && [lsearch -exact [lmap item $freed {lindex $item 2}] $name] >= 0} {
    continue
  }
  lappend kept $line
}
close $touch
set touch [open $out_dir/dont_touch.tsv w]
puts $touch [join $kept \n]
close $touch

# every net whose pins changed, with its pins' shapes on Metal1 to Metal3 in DEF units
set changed [lsort -unique [concat $created $tapped [lmap item $freed {lindex $item 2}]]]
set pins [open $out_dir/pins.tsv w]
puts $pins "net\tkind\tinstance\tpin\tdirection\tlayer\tx1\ty1\tx2\ty2"
foreach net_name $changed {
  set net [$block findNet $net_name]
  set kind [expr {[lsearch -exact $created $net_name] >= 0 ? "new" : [lsearch -exact $tapped $net_name] >= 0 ? "tapped" : "freed"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        puts $pins [join [list $net_name $kind [$inst getName] [[$iterm getMTerm] getName] $direction [$layer getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
      }
    }
  }
}
close $pins

set freed_file [open $out_dir/freed.tsv w]
foreach item $freed {
  puts $freed_file [join $item \t]
}
close $freed_file

write_def $out_dir/edited.def
