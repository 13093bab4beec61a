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

# TM2.bR keeps any TopMetal2 line 5 um from a strap wider than 5 um, where
# the technology LEF knows only 2 um. A 3 um band beside each such strap is
# closed to signals, which the router then keeps 2 um from.
set dbu [$block getDbUnitsPerMicron]
set bands 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$y1 - $y0 <= $wide_spacing_width} continue
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set margin [expr {$wide_spacing - $top_spacing_min}]
      create_obstruction -layer $top_layer -region [list $x0 [expr {max(0.0, $y0 - $margin)}] $x1 $y0] -except_pg
      create_obstruction -layer $top_layer -region [list $x0 $y1 $x1 [expr {$y1 + $margin}]] -except_pg
      incr bands 2
    }
  }
}
puts "TopMetal2 bands beside wide straps: $bands"

# No top signal may cross a partition. The partition leaves TopMetal2 free,
# so it is blocked there for signals, after the grid, which would otherwise
# stop at the blockage.
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  create_obstruction -layer $top_layer -region $region -except_pg
}
