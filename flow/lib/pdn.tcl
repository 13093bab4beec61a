# supplies
foreach {pattern net} $supply_pins {
  if {$net eq "VDD"} {
    add_global_connection -net $net -pin_pattern $pattern -power
  } else {
    add_global_connection -net $net -pin_pattern $pattern -ground
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# The top straps run from edge to edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# SRAMs
# The SRAMs' supply pins run upright on Metal4. Straps across them on the
# next layer join those pins to the top straps, and stay over the SRAM rows.
if {[info exists sram_cell]} {
  define_pdn_grid -macro -name sram -cells $sram_cell -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
  add_pdn_connect -grid sram -layers [list $sram_strap_layer $top_strap_layer]
}

pdngen
