# supply nets, with the SRAM array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# stripes across the SRAM supply pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_stripe_layer -width $macro_stripe_width \
  -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid sram -layers [list $macro_stripe_layer $strap_layer]

pdngen
