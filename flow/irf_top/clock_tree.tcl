source [file join $flow_dir $block_name trunk.tcl]
join_regions
detailed_placement

# trees below the taps
# Every buffer of the tap trees keeps one load of the kit's eight to spare,
# for a leaf that a later ECO hangs beside it.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_max_fanout $clock_tree_fanout [current_design]
run_hook cts
clock_tree_synthesis -clk_nets [lmap tap [dict values $taps] {[output_net $tap] getName}] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr -no_gate_clones {*}$clock_tree_options
set_max_fanout 8 [current_design]
join_regions
global_connect
detailed_placement

source [file join $flow_dir $block_name clock_schedule.tcl]
join_regions
global_connect
detailed_placement

# trunk diodes beside their sinks
# Legalization can leave a trunk diode rows away from its sink, and the
# router then joins it to the trunk apart from the sink's TopMetal1 riser,
# which broke the antenna rule on TopMetal1 (run 31). Each diode moves to a
# free site that abuts its sink, where there is one.
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  if {![string match trunk_diode_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach diode [$block getInsts] {
  if {![string match trunk_diode_* [$diode getName]]} {
    continue
  }
  set net [[$diode findITerm $route_diode_pin] getNet]
  set sink NULL
  set nearest {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $diode || [string match trunk_diode_* [$inst getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex [$diode getLocation] 0])
      + abs([lindex [$inst getLocation] 1] - [lindex [$diode getLocation] 1])}]
    if {![llength $nearest] || $distance < $nearest} {
      set nearest $distance
      set sink $inst
    }
  }
  if {$sink eq "NULL"} {
    continue
  }
  set box [$sink getBBox]
  set width [[$diode getMaster] getWidth]
  set moved 0
  foreach x0 [list [$box xMax] [expr {[$box xMin] - $width}]] {
    set candidate [list $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]
    set in_row 0
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r yMin] == [$box yMin] && [$r xMin] <= $x0 && [$r xMax] >= $x0 + $width} {
        set in_row 1
        break
      }
    }
    set clear $in_row
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$clear && $x0 < $ox1 && $x0 + $width > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
        set clear 0
      }
    }
    if {$clear} {
      $diode setOrient [$sink getOrient]
      $diode setLocation $x0 [$box yMin]
      lappend taken $candidate
      set moved 1
      break
    }
  }
  puts "trunk diode [$diode getName]: [expr {$moved ? {beside} : {left where legalized, no free site beside}}] [$sink getName]"
}
