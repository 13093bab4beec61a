# targets
# The window holds the routed partition. Before the clock tree, hold repair
# and antenna diodes the cells take 6.6% less area (run 2), so a placed
# database is held to the same window divided by that growth.
set utilization_low 50.0
set utilization_high 54.0
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "placed"} {
  set growth 1.066
  set utilization_low [expr {round(10 * $utilization_low / $growth) / 10.0}]
  set utilization_high [expr {round(10 * $utilization_high / $growth) / 10.0}]
}
set halo 10.0
set routing_range Metal1-TopMetal1
set chain_count 2
set pin_rules {
  lane_in_* west Metal5
  res_in_* west Metal5
  cfg_in_* west Metal3
  lane_out_* east Metal5
  res_out_* east Metal5
  cfg_out_* east Metal3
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
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clip {rect limit} {
  lassign $rect x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

# Area of the union of rectangles, by a grid of their own edges.
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx0 [lindex $xs $i]
    set cx1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy0 [lindex $ys $j]
      set cy1 [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $cx0 && $cx1 <= $x1 && $y0 <= $cy0 && $cy1 <= $y1} {
          set area [expr {$area + wide($cx1 - $cx0) * ($cy1 - $cy0)}]
          break
        }
      }
    }
  }
  return $area
}

proc covered {rect cover} {
  set inside [lmap piece $cover {clip $piece $rect}]
  lassign $rect x0 y0 x1 y1
  expr {[union_area $inside] == wide($x1 - $x0) * ($y1 - $y0)}
}

# macros, halos and the gap between the SRAMs of a row
# DEF carries no core box, so the core is taken as the box around the rows
# and the macros.
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set edges [concat [lmap row [$block getRows] {box_list [$row getBBox]}] [lmap macro $macros {box_list [$macro getBBox]}]]
set core_box [list \
  [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 0}]] \
  [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 1}]] \
  [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 2}]] \
  [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 3}]]]
set halo_units [expr {round($halo * $dbu)}]
set keepouts {}
foreach macro $macros {
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts [clip [list [expr {$x0 - $halo_units}] [expr {$y0 - $halo_units}] \
    [expr {$x1 + $halo_units}] [expr {$y1 + $halo_units}]] $core_box]
}
set gaps {}
foreach macro $macros {
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  foreach other $macros {
    lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 && $oy0 < $y1 && $y0 < $oy1} {
      lappend gaps [clip [list $x1 [expr {max($y0, $oy0) - $halo_units}] $ox0 [expr {min($y1, $oy1) + $halo_units}]] $core_box]
    }
  }
}
if {[llength $macros] != 4} {
  fail "macros: [llength $macros] placed, 4 expected"
}

# utilization
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
}
lassign $core_box cx0 cy0 cx1 cy1
set free_area [expr {wide($cx1 - $cx0) * ($cy1 - $cy0) - [union_area [concat $keepouts $gaps]]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "utilization %.2f%% (cells %.0f um2 over %.0f um2)" $utilization \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$free_area / double($dbu * $dbu)}]]
# A utilization outside the window is open, not failed, where
# signoff/pending has a floorplan-utilization row for the grade.
set pending_key floorplan-utilization[expr {[info exists ::env(IRF_GRADE)] && $::env(IRF_GRADE) eq "108" ? "-108" : ""}]
set pending_reason ""
if {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) ne "" && $::env(CHECK_STAGE) eq "routed"} {
  set list [open $::env(FLOORPLAN_PENDING)]
  while {[gets $list line] >= 0} {
    if {[regexp "^$pending_key\\s+(.*)\$" $line -> reason]} {
      set pending_reason [string trim $reason]
    }
  }
  close $list
}
if {$utilization >= $utilization_low && $utilization <= $utilization_high} {
  pass $figure
} elseif {$pending_reason ne ""} {
  puts "OPEN $figure, outside $utilization_low to $utilization_high%, listed: $pending_reason"
} else {
  fail "$figure, outside $utilization_low to $utilization_high%"
}

# keep-outs
set blockages [lmap blockage [$block getBlockages] {box_list [$blockage getBBox]}]
set open_keepouts 0
foreach keepout [concat $keepouts $gaps] {
  if {![covered $keepout $blockages]} {
    fail "keep-out [lmap value $keepout {expr {$value / double($dbu)}}] is not blocked"
    incr open_keepouts
  }
}
if {!$open_keepouts} {
  pass "keep-outs: $halo um around [llength $macros] macros and [llength $gaps] gaps blocked"
}

# macro orientation
# North of the core's middle the pin edge faces down (R0), south of it up (MX).
set middle [expr {($cy0 + $cy1) / 2}]
foreach macro $macros {
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  set wanted [expr {($y0 + $y1) / 2 > $middle ? "R0" : "MX"}]
  set orientation [$macro getOrient]
  if {$orientation ne $wanted} {
    fail "macro [$macro getName] is $orientation, $wanted expected"
  } else {
    pass "macro [$macro getName] $orientation"
  }
}

# pins
lassign [box_list $die] dx0 dy0 dx1 dy1
set pin_y [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge layer} $pin_rules {
    if {[string match $pattern $name]} {
      set side $edge
      set pin_layer $layer
      break
    }
  }
  if {$side eq ""} {
    fail "pin $name has no rule"
    incr misplaced
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_list $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set edge [expr {$x0 <= $dx0 ? "west" : $x1 >= $dx1 ? "east" : $y0 <= $dy0 ? "south" : $y1 >= $dy1 ? "north" : "inside"}]
      if {$edge ne $side || $layer ne $pin_layer} {
        fail "pin $name on $edge $layer, $side $pin_layer expected"
        incr misplaced
      }
      dict set pin_y $name [expr {($y0 + $y1) / 2}]
    }
  }
}
if {!$misplaced} {
  pass "pins: every signal pin on its edge and layer"
}

# East slot s meets west slot s of the next partition at the same height.
set crooked 0
set crossings 0
dict for {name y} $pin_y {
  if {![regsub {_out_} $name {_in_} partner] || ![dict exists $pin_y $partner]} {
    continue
  }
  incr crossings
  if {[dict get $pin_y $partner] != $y} {
    fail "pin $name and $partner lie at unlike heights"
    incr crooked
  }
}
if {!$crooked} {
  pass "crossings: $crossings east pins level with their west partners"
}

# routing layers
set flow_setup [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(BLOCK) setup.tcl]
source $flow_setup
if {$routing_layers ne $routing_range} {
  fail "flow routes $routing_layers, $routing_range expected"
}
set top_level [[$tech findLayer [lindex [split $routing_range -] 1]] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply or pin shapes above [lindex [split $routing_range -] 1]"
} else {
  pass "routing layers $routing_layers, nothing above"
}

# scan chains
# Each chain is followed from its scan_in port through buffers, hold delay
# cells, inverters and scan data pins to its scan_out port. Repair can put
# an inverter pair on a chain, so polarity is left to the shift simulation.
proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_inv_* $name]}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# scan data pins and scan_out ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops [llength [lmap inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set inst
}]]
set plain_flops [llength [lmap inst [$block getInsts] {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$plain_flops} {
  fail "$plain_flops flip-flops without scan"
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ending ""
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set ending $item
      break
    }
    set last $item
    set net [[$item findITerm Q] getNet]
    incr length
  }
  if {$ending ne "scan_out\[$chain\]"} {
    fail "chain $chain breaks after $length flops"
  } elseif {$last ne "" && [first_stage $last]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
exit 0
