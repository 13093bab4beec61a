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
set partition_master [$db findMaster $partition_cell]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# outline
# Regions are whole sites wide and whole rows tall. The partitions stand on
# the south strip and reach the north edge, one channel apart.
set west [expr {round($west_width / $site_width) * $site_width}]
set east [expr {round($east_width / $site_width) * $site_width}]
set channel [expr {round($channel_width / $site_width) * $site_width}]
set south [expr {round($south_height / $row_height) * $row_height}]
set period [expr {$partition_width + $channel}]
set width [expr {$west + 4 * $partition_width + 3 * $channel + $east}]
set height [expr {$south + $partition_height}]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "0 0 $width $height"

# The rows along the south and north edges go, so that no rail or strap of
# the grid reaches past the die.
set top_row [expr {round(($height - $row_height) * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y == 0 || $y == $top_row} {
    odb::dbRow_destroy $row
  }
}
source [file join $flow_dir lib tracks.tcl]
set_routing_layers -signal $routing_layers

# partitions, west to east in name order
proc micron_box {x0 y0 x1 y1} {
  upvar dbu dbu
  lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}
}
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  $inst getName
}]]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] instances of $partition_cell"
}
set index 0
foreach name $partitions {
  set x [expr {$west + $index * $period}]
  place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  incr index
}

# halos
set halo_x [expr {ceil($partition_halo / $site_width - 1e-6) * $site_width}]
set halo_y [expr {ceil($partition_halo / $row_height - 1e-6) * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# channels
# A channel holds only the crossing wires, power and the tie cells of the
# partition inputs that face it, so it is a fence of its own.
for {set index 1} {$index < 4} {incr index} {
  set x0 [expr {$west + $index * $period - $channel}]
  set region [odb::dbRegion_create $block channel$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[micron_box $x0 $south [expr {$x0 + $channel}] $height]
  odb::dbGroup_create $region channel$index
}

# partition ties
# Every tied partition input gets its own tie cell, fixed on the pin's row
# just west of the halo, so the tie net is a stub. Three pins share a row, so
# the ties of a row stand side by side.
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at $y"
}
foreach port $tie_ports {
  repair_tie_fanout -separation 2.0 $port
}
set tie_cells [lmap port $tie_ports {lindex [split $port /] 0}]
set placed_ties 0
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads [lmap load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        set load
      }]
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $partition_cell} {
    continue
  }
  set pin [lindex $loads 0]
  set partition [$pin getInst]
  set pin_box [$pin getBBox]
  if {[$pin_box xMin] != [[$partition getBBox] xMin]} {
    error "tied pin [$partition getName]/[[$pin getMTerm] getName] is not on the west edge"
  }
  set row [expr {int(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu / $row_height)}]
  set key [list [$partition getName] $row]
  if {![dict exists $row_ends $key]} {
    dict set row_ends $key [expr {[[$partition getBBox] xMin] - round($halo_x * $dbu)}]
  }
  set x [expr {[dict get $row_ends $key] - [[$inst getMaster] getWidth]}]
  dict set row_ends $key $x
  set y [expr {round($row * $row_height * $dbu)}]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set fence [$block findRegion channel[lsearch $partitions [$partition getName]]]
  if {$fence ne "NULL"} {
    [lindex [$fence getGroups] 0] addInst $inst
  }
  incr placed_ties
}
puts "partition ties: $placed_ties"

# partition clock gates
# Each partition's clock gate stands on the clock trunk just below its
# partition's clock pin, west of the pin, leaving room east of it for the
# buffer that drives the pin.
set middle [expr {0.24 + 0.48 * round(($width / 2.0 - 0.24) / 0.48)}]
set y [expr {round(($south - $halo_y - 2 * $row_height) * $dbu)}]
foreach name $partitions {
  set pin [[$block findInst $name] findITerm clk_video]
  set clock_net [$pin getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] - round(4 * $site_width * $dbu)}]
  set x [expr {round($x / ($site_width * $dbu)) * round($site_width * $dbu)}]
  $gate setOrient [row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}

# The reset synchronizer and the gate enable stay beside the root.
set root_x0 [expr {$middle - $root_width / 2.0}]
set root_x1 [expr {$middle + $root_width / 2.0}]
set root [odb::dbRegion_create $block clock_root]
$root setRegionType INCLUSIVE
odb::dbBox_create $root {*}[micron_box $root_x0 0 $root_x1 [expr {$south - $halo_y}]]
set root_group [odb::dbGroup_create $root clock_root]
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] || [string match u_gate_control.* [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $root_group addInst $inst
    }
  }
}
foreach inst [$root_group getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set cell [$load getInst]
    if {[$cell getGroup] eq "NULL" && ![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
      $root_group addInst $cell
    }
  }
}

# east top
# The combiner's registers and those behind the output ports are held in
# the middle of the east top, beside the output pins and the east partition's
# result pins, so that the long wire from the west comes before them, where
# the whole cycle is left. The combiner's sweep record stays free but for its
# last stage, so it spreads along the south strip.
set east_x [expr {$width - $east}]
set region [odb::dbRegion_create $block east_top]
$region setRegionType INCLUSIVE
set east_y [expr {round(($south + ($partition_height - $east_top_height) / 2.0) / $row_height) * $row_height}]
odb::dbBox_create $region {*}[micron_box [expr {$east_x + $halo_x}] $east_y $width [expr {$east_y + $east_top_height}]]
set east_group [odb::dbGroup_create $region east_top]
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        $east_group addInst [$iterm getInst]
      }
    }
  }
}
proc feeds_only_record {inst} {
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load getInst] ne $inst && ![string match u_combiner.*_delay* [[$load getInst] getName]]} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_combiner.* $name] || ![[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
    continue
  }
  if {![string match u_combiner.*_delay* $name] || ![feeds_only_record $inst]} {
    $east_group addInst $inst
  }
}

# south strip
# The placer keeps the top's logic out of the strip under the partitions,
# which takes the root, the buffers of the long wires and the clock tree.
# The blockages are soft, so buffers can still be legalized there.
foreach {x0 x1} [list $west $root_x0 $root_x1 $east_x] {
  create_blockage -region [list $x0 0 $x1 $south] -soft
}

# west and east pins
# The input link faces the middle of the west top, and the output link the
# result pins of the east partition.
proc edge_pins {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}
set inputs [edge_pins in_*]
set outputs [edge_pins out_*]
foreach {edge_x layer step ports} [list 0 $west_layer $west_pin_step $inputs $width $east_layer $east_pin_step $outputs] {
  set y [expr {$south + $partition_height / 2.0 - $step * ([llength $ports] - 1) / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# south pins
# Clock, reset and test controls sit at the middle. Each partition's chains
# leave from right under its own scan pins, and the top's own chains start
# and end under the middle of the west top.
proc place_south_pins {ports center} {
  upvar south_layer layer south_pin_step step
  set x [expr {$center - $step * ([llength $ports] - 1) / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
place_south_pins {rst_n clk_video test_mode scan_en} [expr {$middle + $south_pin_step / 2.0}]
place_south_pins {scan_in[3] scan_in[2] scan_in[1] scan_in[0] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} [expr {$west / 2.0}]
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    set box [[$inst findITerm $pin] getBBox]
    regexp {(\w+)\[(\d)\]} $pin -> bus bit
    set port "${bus}\[[expr {4 + 2 * $index + $bit}]\]"
    place_pin -pin_name $port -layer $south_layer -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] -force_to_die_boundary
  }
  incr index
}

# alignment array
# Each row of the alignment buffer and each write-data group is one gated
# group: a clock gate and the 49 registers behind it. Left to the placer, a
# row's registers follow the read multiplexers bit by bit and spread over the
# whole west top, so that its clock gate reaches them through a tree of its
# own. Each group is therefore held in a stripe of its own, two rows tall and
# as wide as the array, with its gate. The stripes stack in row order, each
# group's write-data stripe in the middle of its sixteen rows, two stripes and
# then one free row for the multiplexers and the tree. The register of a bit
# is free to move along its stripe, so that the bits line up in columns under
# their multiplexers.
proc gated_members {gate} {
  set members [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend members [$iterm getInst]
    }
  }
  return $members
}
set stripe_order {}
for {set group 0} {$group < $array_groups} {incr group} {
  for {set row 0} {$row < $array_group_rows} {incr row} {
    if {$row == $array_group_rows / 2} {
      lappend stripe_order [format $array_group_gate $group]
    }
    lappend stripe_order [format $array_row_gate [expr {$group * $array_group_rows + $row}]]
  }
}
# A die too short for one stack takes the stripes in columns of equal
# height, west to east in row order.
set array_x0 [expr {round($array_west / $site_width) * $site_width}]
set array_x1 [expr {round(($west - $array_east) / $site_width) * $site_width}]
set array_y0 [expr {round($array_south / $row_height) * $row_height}]
set column_stripes [expr {int(ceil([llength $stripe_order] / double($array_columns)))}]
set column_width [expr {round(($array_x1 - $array_x0 - ($array_columns - 1) * $array_column_gap) / $array_columns / $site_width) * $site_width}]
set stripe 0
foreach gate_name $stripe_order {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set members [gated_members $gate]
  set column [expr {$stripe / $column_stripes}]
  set place [expr {$stripe % $column_stripes}]
  set pair [expr {$place / 2}]
  set x0 [expr {$array_columns == 1 ? $array_x0 : $array_x0 + $column * ($column_width + $array_column_gap)}]
  set x1 [expr {$array_columns == 1 ? $array_x1 : $x0 + $column_width}]
  set y0 [expr {$array_y0 + ($pair * (2 * $array_stripe_rows + 1) + ($place % 2) * $array_stripe_rows) * $row_height}]
  set y1 [expr {$y0 + $array_stripe_rows * $row_height}]
  set name [format array_%03d $stripe]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[micron_box $x0 $y0 $x1 $y1]
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst $member
  }
  incr stripe
}
puts "alignment array: $stripe stripes in $array_columns columns from y $array_y0 to [format %.2f [expr {$array_y0 + (($column_stripes + 1) / 2 * (2 * $array_stripe_rows + 1) - 1) * $row_height}]]"
