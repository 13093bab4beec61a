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

# top grid
# TopMetal2 runs east to west over everything and holds the supply pins.
# The TopMetal1 straps repeat with the partition period, starting from a pair
# in the middle of each channel, so every channel, the south strip below each
# partition and both top regions get straps, while those over a partition
# are left out.
define_pdn_grid -name top -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
set strap_pairs [expr {round($period / $strap_step)}]
set first_strap [expr {$west + $partition_width + ($channel - $strap_width - $strap_spacing) / 2.0}]
for {set pair 0} {$pair < $strap_pairs} {incr pair} {
  set offset [expr {fmod($first_strap + $pair * $period / $strap_pairs, $period)}]
  add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $period -offset [format %.2f $offset]
}
add_pdn_stripe -grid top -layer $top_layer -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid top -layers [list Metal1 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer $top_layer]

# partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 crosses.
define_pdn_grid -macro -name partition -cells $partition_cell -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers [list $strap_layer $top_layer]

pdngen

# No top signal may cross a partition. The partition leaves TopMetal2 free,
# so it is blocked there for signals, after the grid, which would otherwise
# stop at the blockage.
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  create_obstruction -layer $top_layer -region $region -except_pg
}
