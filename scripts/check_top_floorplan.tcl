# targets
set partition_cell irf_carrier
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  append partition_cell _$::env(IRF_DERIVATIVE)
}
set partition_names {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
set channel_limit 40.0
set top_routing_layer TopMetal2
set wide_layer TopMetal2
set wide_width 5.0
set wide_spacing 5.0
set wide_run 50.0
set pin_rules {
  in_* west Metal3
  out_* east Metal3
  clk_video south Metal4
  rst_n south Metal4
  test_mode south Metal4
  scan_en south Metal4
  scan_in* south Metal4
  scan_out* south Metal4
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "pass $text"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# Area of the part of target that the rectangles cover, slab by slab
# between their x edges.
proc covered_area {target rects} {
  lassign $target tx0 ty0 tx1 ty1
  set clipped {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    set x0 [expr {max($x0, $tx0)}]
    set y0 [expr {max($y0, $ty0)}]
    set x1 [expr {min($x1, $tx1)}]
    set y1 [expr {min($y1, $ty1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set xs [lsort -integer -unique [concat {*}[lmap r $clipped {list [lindex $r 0] [lindex $r 2]}]]]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap r $clipped {
      if {[lindex $r 0] > $left || [lindex $r 2] < $right} continue
      list [lindex $r 1] [lindex $r 3]
    }]]
    set top -1
    set length 0
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, $top)}]
      if {$high > $low} {
        incr length [expr {$high - $low}]
        set top $high
      }
    }
    set area [expr {$area + wide($right - $left) * $length}]
  }
  return $area
}

# partitions
# One row, west to east in name order, all R0 and on one height.
set partitions [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  list $inst [[$inst getBBox] xMin]
}]]
set names [lmap entry $partitions {[lindex $entry 0] getName}]
if {$names ne $partition_names} {
  fail "partitions west to east: $names, $partition_names expected"
} else {
  pass "partitions west to east: $names"
}
set heights {}
set turned 0
foreach entry $partitions {
  set inst [lindex $entry 0]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], R0 expected"
    incr turned
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
    incr turned
  }
  lappend heights [[$inst getBBox] yMin]
}
if {[llength [lsort -unique $heights]] > 1} {
  fail "partitions stand at heights [lmap y $heights {microns $y}]"
} elseif {[llength $partitions] && !$turned} {
  pass "partitions fixed in one row at y [microns [lindex $heights 0]], all R0"
}

# channels
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_inst [lindex $west 0]
  set east_inst [lindex $east 0]
  set gap [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]
  set text "channel [$west_inst getName] to [$east_inst getName]: [microns $gap] um"
  if {$gap <= 0 || $gap > round($channel_limit * $dbu)} {
    fail "$text, 0 to $channel_limit um allowed"
  } else {
    pass $text
  }
}

# pins
lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge layer} $pin_rules {
    if {[string match $pattern $name]} {
      set side $edge
      set wanted_layer $layer
      break
    }
  }
  if {$side eq ""} {
    fail "pin $name has no rule"
    incr misplaced
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    incr misplaced
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [rect $box] x0 y0 x1 y1
      if {$x0 <= $die_x0} {
        set edge west
      } elseif {$x1 >= $die_x1} {
        set edge east
      } elseif {$y0 <= $die_y0} {
        set edge south
      } elseif {$y1 >= $die_y1} {
        set edge north
      } else {
        set edge inside
      }
      set layer [[$box getTechLayer] getName]
      if {$edge ne $side || $layer ne $wanted_layer} {
        fail "pin $name on $edge $layer, $side $wanted_layer expected"
        incr misplaced
      }
    }
  }
  incr counted
}
if {!$misplaced} {
  pass "pins: $counted signal pins on their edges and layers"
}

# signals over partitions
# Every routing layer up to the top one must be closed for signals over each
# partition, by the partition's own obstructions or by blockages of the top.
# The obstructions are taken at R0, which the row check above holds.
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach entry $partitions {
  set inst [lindex $entry 0]
  set outline [rect [$inst getBBox]]
  lassign $outline origin_x origin_y
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set rects {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend rects [list [expr {$origin_x + [$obstruction xMin]}] [expr {$origin_y + [$obstruction yMin]}] \
          [expr {$origin_x + [$obstruction xMax]}] [expr {$origin_y + [$obstruction yMax]}]]
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend rects [rect $box]
      }
    }
    lassign $outline x0 y0 x1 y1
    if {[covered_area $outline $rects] < wide($x1 - $x0) * ($y1 - $y0)} {
      lappend open_layers [$layer getName]
    }
  }
  if {[llength $open_layers]} {
    fail "[$inst getName] is open to signals on $open_layers"
  } else {
    pass "[$inst getName] closed to signals up to $top_routing_layer"
  }
}

# wide lines
# Straps and rings on the wide layer that are wider than the limit keep the
# spacing where they run side by side for longer than the run.
set layer [$tech findLayer $wide_layer]
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      lassign [rect $wire] x0 y0 x1 y1
      if {min($x1 - $x0, $y1 - $y0) > round($wide_width * $dbu)} {
        lappend lines [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
}
set close_pairs 0
set limit_spacing [expr {round($wide_spacing * $dbu)}]
set limit_run [expr {round($wide_run * $dbu)}]
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] net ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] other bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } elseif {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    } elseif {$gap_x <= 0 && $gap_y <= 0 && $net ne $other} {
      fail "$wide_layer lines of $net and $other touch at x [microns $ax0] y [microns $ay0]"
      incr close_pairs
      continue
    } else {
      continue
    }
    if {$gap < $limit_spacing && $run > $limit_run} {
      fail "$wide_layer lines of $net and $other [microns $gap] um apart over [microns $run] um at x [microns [expr {max($ax0, $bx0)}]] y [microns [expr {max($ay0, $by0)}]]"
      incr close_pairs
    }
  }
}
if {![llength $lines]} {
  fail "no $wide_layer line wider than $wide_width um"
} elseif {!$close_pairs} {
  pass "[llength $lines] $wide_layer lines wider than $wide_width um, none closer than $wide_spacing um over $wide_run um"
}

# regions, for the record
set west_width [expr {[lindex [lindex $partitions 0] 1] - $die_x0}]
set east_width [expr {$die_x1 - [[[lindex [lindex $partitions end] 0] getBBox] xMax]}]
set south_height [expr {[lindex $heights 0] - $die_y0}]
pass "die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um, west top [microns $west_width] um, east top [microns $east_width] um, south strip [microns $south_height] um"

if {$failures} {
  puts "top floorplan check: $failures failures"
  exit 1
}
puts "top floorplan check passed"
exit 0
