# Metal-only change, last session: the spliced DEF as the final database, with dont_touch as the
# first session left it
source flow/settings.tcl

set out_dir $::env(ECO_OUT)
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/final.def
set block [ord::get_db_block]

set channel [open $out_dir/dont_touch.tsv]
set restored 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name
  set object [$block find[expr {$kind eq "inst" ? "Inst" : "Net"}] $name]
  if {$object eq "NULL"} {
    error "metal_eco_final: no $kind $name"
  }
  $object setDoNotTouch 1
  incr restored
}
close $channel
puts "metal_eco_final: dont_touch on $restored instances and nets"

check_placement -verbose
check_antennas
check_wiring

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
