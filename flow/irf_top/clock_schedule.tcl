# clock schedule
# Each tap's registers and each partition's registers are brought to one
# insertion delay at the slow corner by a chain of cells ahead of the tap,
# or between a partition gate and its pin's buffer. A register's arrival is
# taken midway between its early and late arrival.

# Each measure legalizes the new cells and routes the design globally,
# since the placement's estimates of the tap trees and stubs strayed from
# their extracted wires by up to 0.15 ns, and by a different amount at each
# build (run 22). Sizing a leaf changes only its own stub, which the
# placement's estimates price well enough.
set_propagated_clock [all_clocks]
set clock_name [get_property [lindex [all_clocks] 0] name]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc measure {} {
  join_regions
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
proc measure_local {} {
  join_regions
  detailed_placement
  estimate_parasitics -placement
}
measure

set branches [find_branches $schedule_sample]

# leaves
# The builder leaves some leaves of a tap's tree with one or two registers
# and others with seven, up to 0.14 ns apart (run 21). Each leaf of the tap
# trees takes the size that brings its registers nearest to its branch's
# mean.
proc leaf_mean {pins} {
  set arrivals [lmap pin $pins {midway_arrival $pin slow}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
# A leaf with a register or two comes out early however it is sized, so its
# registers join the nearest leaf of the same tree with room for them.
set merged 0
dict for {name branch} $branches {
  lassign $branch kind object point
  if {$kind ne "tap" || $name eq "array"} continue
  set groups {}
  foreach pin [tap_registers [dict get $taps $name]] {
    dict lappend groups [driver_of [[sta::sta_to_db_pin $pin] getNet]] [sta::sta_to_db_pin $pin]
  }
  dict for {leaf iterms} $groups {
    if {$leaf eq "" || [is_clock_gate $leaf] || [llength $iterms] > $schedule_merge_loads} continue
    set parent_net [[lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [loads_of $parent_net]] < 2} continue
    lassign [center $leaf] x y
    set best ""
    dict for {other others} $groups {
      if {$other eq $leaf || $other eq "" || ![llength $others] || [is_clock_gate $other]} continue
      set count [llength [loads_of [output_net [sta::db_to_sta_inst $other]]]]
      if {$count <= $schedule_merge_loads || $count + [llength $iterms] > 8} continue
      lassign [center $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance <= $schedule_merge_reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $other $distance]
      }
    }
    if {$best eq ""} continue
    set target_net [output_net [sta::db_to_sta_inst [lindex $best 0]]]
    set old_net [output_net [sta::db_to_sta_inst $leaf]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $target_net
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
    dict set groups [lindex $best 0] [concat [dict get $groups [lindex $best 0]] $iterms]
    dict set groups $leaf {}
    incr merged
  }
}
puts "schedule: $merged small leaves merged"
measure

set leaves 0
dict for {name branch} $branches {
  lassign $branch kind object point
  if {$kind ne "tap" || $name eq "array"} continue
  set groups {}
  foreach pin [tap_registers [dict get $taps $name]] {
    dict lappend groups [driver_of [[sta::sta_to_db_pin $pin] getNet]] $pin
  }
  measure_local
  set mean [branch_arrival $branch slow]
  dict for {leaf pins} $groups {
    if {$leaf eq "" || [is_clock_gate $leaf]} continue
    set cell [sta::db_to_sta_inst $leaf]
    set choices {}
    foreach master $schedule_leaf_cells {
      replace_cell $cell $master
      measure_local
      lappend choices [list $master [expr {abs([leaf_mean $pins] - $mean)}]]
    }
    replace_cell $cell [lindex [lsort -real -index 1 $choices] 0 0]
    incr leaves
  }
  measure
}
puts "schedule: $leaves leaves sized"

proc report_branches {label} {
  foreach scene {slow fast} {
    puts "schedule $label $scene: [join [lmap {name branch} $::branches {format "%s %.3f" $name [branch_arrival $branch $scene]}] {, }]"
  }
}
report_branches before

set latest [tcl::mathfunc::max {*}[lmap {name branch} $branches {
  expr {[branch_arrival $branch slow] + ([lindex $branch 0] eq "partition" ? $schedule_partition_lead : 0)}
}]]
set target [expr {max($schedule_target, $latest)}]
if {$target > $schedule_target} {
  puts [format "schedule: MISS, the latest branch comes at %.3f ns, after the target of %.3f ns" $latest $schedule_target]
}

# padding
# Cells go in one at a time ahead of the tap or the partition's buffer.
# Each takes the largest of the candidates that does not pass the aim by
# more than the tolerance, and a second round mends what the first one's
# changes to the trunk's loads moved.
set pads {}
foreach round {1 2} {
  dict for {name branch} $branches {
    lassign $branch kind object point
    set aim [expr {$kind eq "partition" ? $target - $schedule_partition_lead : $target}]
    set left [expr {$aim - [branch_arrival $branch slow]}]
    set count 0
    while {$left > $schedule_tolerance && $count < $schedule_max_cells} {
      set cell [insert_buffer -buffer_cell $schedule_long_cell -load_pins $point \
        -location [center [sta::sta_to_db_inst [get_cells -of_objects $point]]] \
        -buffer_name clkbuf_pad -net_name clknet_pad]
      set choices {}
      foreach master [concat $schedule_long_cell $schedule_short_cells] {
        replace_cell $cell $master
        measure
        lappend choices [list $master [expr {$aim - [branch_arrival $branch slow]}]]
      }
      set fitting [lmap choice $choices {expr {[lindex $choice 1] >= -$schedule_tolerance ? $choice : [continue]}}]
      if {[llength $fitting]} {
        set choice [lindex [lsort -real -index 1 $fitting] 0]
      } else {
        set choice [lindex [lsort -real -index 2 [lmap choice $choices {list {*}$choice [expr {abs([lindex $choice 1])}]}]] 0]
        if {[lindex $choice 2] >= $left} {
          remove_buffers [get_full_name $cell]
          measure
          break
        }
      }
      replace_cell $cell [lindex $choice 0]
      measure
      lappend pads $cell
      set point [input_pin $cell]
      set left [lindex $choice 1]
      incr count
    }
    dict set branches $name [list $kind $object $point]
  }
}

# trim
# The tap or the partition's buffer takes the size that brings its branch
# nearest to the aim.
dict for {name branch} $branches {
  lassign $branch kind object point
  set aim [expr {$kind eq "partition" ? $target - $schedule_partition_lead : $target}]
  set cell [expr {$kind eq "partition" ? [dict get $branch_buffers $name] : [dict get $taps $name]}]
  set choices {}
  foreach master $schedule_trim_cells {
    replace_cell $cell $master
    measure
    lappend choices [list $master [expr {abs($aim - [branch_arrival $branch slow])}]]
  }
  replace_cell $cell [lindex [lsort -real -index 1 $choices] 0 0]
  measure
}
# Only the trunk keeps its rule: the nets between pads took it over.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule && $net ni $trunk_nets} {
    $net setNonDefaultRule NULL
  }
}

# trunk diodes
# Before TopMetal2 is made, a trunk's TopMetal1 riser hangs on its sinks'
# gates alone. A diode beside each sink keeps the antenna repair, which
# would move the trunk to lower layers with jumpers, off the trunk.
# clock_tree.tcl moves each diode next to its sink once the sinks are legal.
set diode_master [[ord::get_db] findMaster $route_diode]
set trunk_diodes 0
foreach net $trunk_nets {
  foreach iterm [loads_of $net] {
    set diode [odb::dbInst_create $block $diode_master trunk_diode_$trunk_diodes]
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm $route_diode_pin] connect $net
    incr trunk_diodes
  }
}
puts "schedule: $trunk_diodes trunk diodes"
measure

set_dont_touch [concat $pads [dict values $taps] [dict values $branch_buffers]]
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]
puts "schedule: target [format %.3f $target] ns at the slow corner, [llength $pads] cells of padding"
report_branches after
