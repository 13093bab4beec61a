source [file join $flow_dir $block_name clock_branches.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set partitions [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [lindex [center $inst] 0]
}]]
set partitions [lmap entry $partitions {lindex $entry 0}]
set strip_west [tcl::mathfunc::min {*}[lmap inst $partitions {microns [[$inst getBBox] xMin]}]]
set strip_east [tcl::mathfunc::max {*}[lmap inst $partitions {microns [[$inst getBBox] xMax]}]]
set south [tcl::mathfunc::min {*}[lmap inst $partitions {microns [[$inst getBBox] yMin]}]]
set partition_gates {}
foreach partition $partitions {
  set pin [$partition findITerm $clock_port]
  set gate [driver_of [$pin getNet]]
  if {$gate eq "" || ![is_clock_gate $gate]} {
    error "trunk: [$partition getName]/$clock_port is not driven by a clock gate"
  }
  dict set partition_gates [$partition getName] [list $pin $gate]
}
set branch_gates [lmap {name branch} $partition_gates {lindex $branch 1}]

# sinks
# The port's loads are sorted by where they stand: the array's clock gates,
# the registers of the west and east strips, of the root, and of each channel.
set port_net [[$block findBTerm $clock_port] getNet]
set port_box [[$block findBTerm $clock_port] getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set array_gates {}
set sinks {}
foreach iterm [loads_of $port_net] {
  set inst [$iterm getInst]
  if {$inst in $branch_gates} {
    continue
  }
  if {[is_clock_gate $inst]} {
    lappend array_gates $inst
    continue
  }
  lassign [center $inst] x y
  if {$x < $strip_west} {
    set region west
  } elseif {$x > $strip_east} {
    set region east
  } elseif {$y < $south} {
    set region root
  } else {
    set region channel[llength [lmap partition $partitions {expr {[microns [[$partition getBBox] xMax]] < $x ? 1 : [continue]}}]]
  }
  dict lappend sinks $region $iterm
}
puts "trunk: [llength $array_gates] array gates, [join [lmap {region members} $sinks {format "%s %d" $region [llength $members]}] {, }]"

# stripes
# Each array gate moves to the middle of its registers, which are taken in
# order along the stripe in groups behind leaf buffers, and the leaves hang
# on one driver beside the gate.
set stripe_nets {}
set stripe_cells {}
foreach gate $array_gates {
  set gate_net [output_net [sta::db_to_sta_inst $gate]]
  set registers [lsort -real -index 1 [lmap iterm [loads_of $gate_net] {list $iterm [lindex [center [$iterm getInst]] 0]}]]
  set registers [lmap entry $registers {lindex $entry 0}]
  lassign [middle $registers] x y
  lassign [$gate getLocation] gate_x gate_y
  set site [expr {round(0.48 * $dbu)}]
  $gate setLocation [expr {round(($x * $dbu - [[$gate getMaster] getWidth] / 2) / $site) * $site}] $gate_y
  $gate setPlacementStatus PLACED
  set leaves {}
  for {set first 0} {$first < [llength $registers]} {incr first $stripe_leaf_loads} {
    set group [lrange $registers $first [expr {$first + $stripe_leaf_loads - 1}]]
    set leaf [insert_buffer -buffer_cell $stripe_leaf -load_pins [sta_pins $group] -location [middle $group] \
      -buffer_name clkbuf_stripe -net_name clknet_stripe]
    lappend leaves $leaf
    lappend stripe_nets [output_net $leaf]
  }
  lassign [center $gate] gx gy
  set driver [insert_buffer -buffer_cell $stripe_driver -load_pins [lmap leaf $leaves {input_pin $leaf}] \
    -location [list [expr {$gx + 4.0}] $gy] -buffer_name clkbuf_stripe -net_name clknet_stripe]
  lappend stripe_nets [output_net $driver] $gate_net
  lappend stripe_cells {*}$leaves $driver
}
puts "trunk: [llength $stripe_cells] stripe buffers behind [llength $array_gates] gates"

# taps
# A channel's tap stands in the south strip at the channel's foot, so that
# its tree climbs the channel alone.
set taps {}
if {[llength $array_gates]} {
  set pins [lmap gate $array_gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $port_net} break
    }
    set iterm
  }]
  dict set taps array [insert_buffer -buffer_cell $tap_buffer -load_pins [sta_pins $pins] -location [middle $pins] \
    -buffer_name clkbuf_tap_array -net_name clknet_tap_array]
}
dict for {region members} $sinks {
  set location [middle $members]
  if {[string match channel* $region]} {
    set index [string range $region 7 end]
    set west_edge [microns [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]]
    set east_edge [microns [[[lindex $partitions $index] getBBox] xMin]]
    set location [list [expr {($west_edge + $east_edge) / 2}] [expr {$south / 2}]]
  }
  dict set taps $region [insert_buffer -buffer_cell $tap_buffer -load_pins [sta_pins $members] -location $location \
    -buffer_name clkbuf_tap_$region -net_name clknet_tap_$region]
}
dict for {region tap} $taps {
  odb::dbStringProperty_create [sta::sta_to_db_inst $tap] clock_branch $region
}

# partition branches
# A buffer beside each partition gate drives the partition's pin, which is
# too large a load for the gate.
set branch_buffers {}
dict for {name branch} $partition_gates {
  lassign $branch pin gate
  lassign [center $gate] x y
  set pin_box [$pin getBBox]
  set pin_center [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  dict set branch_buffers $name [insert_buffer -buffer_cell $branch_buffer -load_pins [sta::db_to_sta_pin $pin] \
    -location [list [expr {$pin_center + 4.0}] $y] -buffer_name clkbuf_branch -net_name clknet_branch]
  odb::dbStringProperty_create [sta::sta_to_db_inst [dict get $branch_buffers $name]] clock_branch $name
}

# trunk
# One buffer beside the pin for each direction drives the taps and gates on
# its side. The root's tap stays on the pin.
set trunk_loads {west {} east {}}
dict for {region tap} $taps {
  if {$region eq "root"} continue
  set side [expr {[lindex [center [sta::sta_to_db_inst $tap]] 0] < $pin_x ? "west" : "east"}]
  dict lappend trunk_loads $side [input_pin $tap]
}
foreach gate $branch_gates {
  set side [expr {[lindex [center $gate] 0] < $pin_x ? "west" : "east"}]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $port_net} {
      dict lappend trunk_loads $side [sta::db_to_sta_pin $iterm]
    }
  }
}
set trunk_nets {}
set trunk_buffers {}
foreach side {west east} offset {-6.0 6.0} {
  if {![llength [dict get $trunk_loads $side]]} continue
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [dict get $trunk_loads $side] \
    -location [list [expr {$pin_x + $offset}] $trunk_row] -buffer_name clkbuf_trunk_$side -net_name clknet_trunk_$side]
  lappend trunk_buffers $buffer
  lappend trunk_nets [output_net $buffer]
}

# trunk wires
# The trunk keeps to the top two layers, wide and spaced apart, since the
# grid's straps on TopMetal2 ask 5 um of any line beside them.
create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_spacing
set trunk_net_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_net_names {
  assign_ndr -ndr $trunk_rule -net $name
}
run_hook trunk

set_dont_touch [concat $trunk_buffers $stripe_cells]
set_dont_touch [lmap net $stripe_nets {get_nets [$net getName]}]
puts "trunk: nets $trunk_net_names, taps [dict keys $taps], [dict size $branch_buffers] partition branches"
