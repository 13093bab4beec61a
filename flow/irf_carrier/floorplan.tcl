set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set sram_master [$db findMaster $sram_cell]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# outline
# Each SRAM row takes whole rows of sites together with its halo towards the
# band, so the band starts and ends on a row edge.
set sram_rows [expr {int(ceil(($sram_height + $sram_halo) / $row_height))}]
set band_bottom [expr {$sram_rows * $row_height}]
set band_top [expr {($sram_rows + $band_rows) * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {(2 * $sram_rows + $band_rows) * $row_height}]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "$core_left 0 $core_right $height"
source [file join $flow_dir lib tracks.tcl]
set_routing_layers -signal $routing_layers

# SRAMs
# Bank 0 is the north row at R0 and bank 1 the south row at MX, so that both
# rows have their pin edge on the band. The low word of a bank is west.
set south_y [expr {$band_bottom - $sram_halo - $sram_height}]
set north_y [expr {$band_top + $sram_halo}]
set west_x $core_left
set east_x [expr {$core_right - $sram_width}]
foreach {pattern x y orientation} [list \
    $sram_north_west $west_x $north_y R0 \
    $sram_north_east $east_x $north_y R0 \
    $sram_south_west $west_x $south_y MX \
    $sram_south_east $east_x $south_y MX] {
  set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    error "SRAM pattern $pattern matches [llength $matches] instances"
  }
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
# A hard blockage covers each SRAM's halo and the gap between the two SRAMs
# of a row. Rows go from the gap as well as from the halos.
proc micron_box {x0 y0 x1 y1} {
  global dbu
  lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max($core_left, [$box xMin] / double($dbu) - $sram_halo)}]
  set y0 [expr {max(0.0, [$box yMin] / double($dbu) - $sram_halo)}]
  set x1 [expr {min($core_right, [$box xMax] / double($dbu) + $sram_halo)}]
  set y1 [expr {min($height, [$box yMax] / double($dbu) + $sram_halo)}]
  odb::dbBlockage_create $block {*}[micron_box $x0 $y0 $x1 $y1]
}
foreach y [list $south_y $north_y] {
  set y0 [expr {max(0.0, $y - $sram_halo)}]
  set y1 [expr {min($height, $y + $sram_height + $sram_halo)}]
  odb::dbBlockage_create $block {*}[micron_box [expr {$west_x + $sram_width}] $y0 $east_x $y1]
}
set gap [expr {$east_x - $west_x - $sram_width}]
cut_rows -halo_width_x [expr {max($sram_halo, $gap / 2.0)}] -halo_width_y $sram_halo

# west and east pins
# Slot s of a bus sits at the same height on both edges, so each crossing of
# the channel is a straight wire. West lane slot 3 and east result slot 3
# have no partner and share one height on opposite edges.
set west_groups {lane_in 0 lane_in 1 lane_in 2 lane_in 3 res_in 0 res_in 1 res_in 2}
set east_groups {lane_out 0 lane_out 1 lane_out 2 res_out 3 res_out 0 res_out 1 res_out 2}
set pin_rows [expr {(14 * [llength $west_groups] / 2 + 2) / 3}]
set first_pin_row [expr {($band_rows - $pin_rows) / 2}]

proc bus_slot_ports {bus slot} {
  set value [expr {[string match lane* $bus] ? "sample" : "value"}]
  set ports [list ${bus}_valid\[$slot\] ${bus}_first\[$slot\]]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend ports ${bus}_$value\[[expr {12 * $slot + $bit}]\]
  }
  return $ports
}

# Three pins a row, on the 2nd, 4th and 6th track of the row, clear of the
# rail vias.
proc lane_pin_y {index} {
  global band_bottom row_height first_pin_row track_offset_y track_pitch_y
  set row [expr {$first_pin_row + $index / 3}]
  set track [expr {2 + 2 * ($index % 3)}]
  expr {$band_bottom + $row * $row_height + $track_offset_y + $track * $track_pitch_y}
}

foreach {edge_x groups} [list 0 $west_groups $width $east_groups] {
  set index 0
  foreach {bus slot} $groups {
    foreach port [bus_slot_ports $bus $slot] {
      place_pin -pin_name $port -layer $lane_layer -location [list $edge_x [lane_pin_y $index]] -force_to_die_boundary
      incr index
    }
  }
}

set config_bits {clear enable rank[0] rank[1] rank[2] rank[3]}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend config_bits threshold\[$bit\]
}
set first_config_row [expr {($band_rows - [llength $config_bits]) / 2}]
foreach {edge_x side} [list 0 cfg_in $width cfg_out] {
  set row $first_config_row
  foreach bit $config_bits {
    set y [expr {$band_bottom + $row * $row_height + $track_offset_y + 4 * $track_pitch_y}]
    place_pin -pin_name ${side}_$bit -layer $config_layer -location [list $edge_x $y] -force_to_die_boundary
    incr row
  }
}

# south pins
# The clock sits at the middle of the south edge, in the gap between the two
# south SRAMs, with the test and reset pins beside it.
set south_ports {scan_in[1] scan_in[0] rst_n clk_video test_mode scan_en scan_out[0] scan_out[1]}
set middle [expr {$track_offset_x + $track_pitch_x * round(($width / 2.0 - $track_offset_x) / $track_pitch_x)}]
set offset [expr {-[lsearch $south_ports clk_video]}]
foreach port $south_ports {
  set x [expr {$middle + $offset * $south_pin_step}]
  place_pin -pin_name $port -layer $south_layer -location [list $x 0] -force_to_die_boundary
  incr offset
}
