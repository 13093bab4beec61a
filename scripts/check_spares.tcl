# targets
set area_low 0.5
set area_high 2.0
set reach_limit 100.0
set tie_fanout 8

set failures 0
set opened 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "pass $text"
}

# A reach over the limit is open, not failed, where signoff/pending has a
# spare-reach row.
set pending ""
if {[info exists ::env(SPARE_PENDING)] && $::env(SPARE_PENDING) ne ""} {
  set list [open $::env(SPARE_PENDING)]
  while {[gets $list line] >= 0} {
    if {[regexp {^spare-reach\s+(.*)$} $line -> reason]} {
      set pending [string trim $reason]
    }
  }
  close $list
}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir lib spare_regions.tcl]
if {![info exists spare_masters]} {
  fail "flow/$::env(BLOCK)/setup.tcl sets no spare cells for grade $::env(IRF_GRADE)"
  exit 1
}

# a DEF carries no dont_touch, which only a database can show
set layout $::env(SPARE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
  set kept 1
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_def $layout
  set kept 0
  puts "note: dont_touch is not in a DEF and is not checked"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups
set groups {}
set cell_area 0
set spare_area 0
set centers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> index kind]} {
    dict lappend groups $index [list $kind $inst]
    set spare_area [expr {$spare_area + $area}]
  } elseif {[spare_counted $inst]} {
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    lappend centers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
if {![dict size $groups]} {
  fail "no spare groups in $layout"
  exit 1
}

set kinds [dict keys $spare_masters]
set group_centers {}
set broken 0
set used {}
dict for {index members} $groups {
  set found {}
  set x0 {}
  foreach member $members {
    lassign $member kind inst
    if {$kind ni $kinds || [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
      fail "spare_${index}_$kind is [[$inst getMaster] getName], not a cell of the mix"
      incr broken
      continue
    }
    lappend found $kind
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }

    # gates and ties are kept from repair, the flop is on a clock and reset
    if {$kind eq "flop"} {
      foreach pin [list $spare_flop_clock $spare_flop_reset] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          fail "spare_${index}_flop/$pin is open"
          incr broken
        }
      }
    } elseif {$kept && ![$inst isDoNotTouch]} {
      fail "spare_${index}_$kind is not dont_touch"
      incr broken
    }

    # a gate with an input off its ties is used by a change
    if {![string match tie* $kind]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] ne $spare_flop_data)} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "spare_${index}_$kind/[[$iterm getMTerm] getName] is open"
          incr broken
        } elseif {![string match spare_${index}_tie* [$net getName]]} {
          dict incr used $kind
          break
        }
      }
    } else {
      set loads [expr {[llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1}]
      if {$loads > $tie_fanout} {
        fail "spare_${index}_$kind drives $loads inputs, over $tie_fanout"
        incr broken
      }
    }
  }
  foreach kind $kinds {
    if {$kind ni $found} {
      fail "group $index has no $kind"
      incr broken
    }
  }
  lappend group_centers [list $index [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
if {!$broken} {
  pass "[dict size $groups] groups, each of [join $kinds {, }]"
}
if {[dict size $used]} {
  puts "info spares used by a change: [join [lmap {kind count} $used {format {%s %d} $kind $count}] {, }]"
}

# area
set percent [expr {100.0 * $spare_area / $cell_area}]
set figure [format "spare area %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [expr {$spare_area / double($dbu * $dbu)}] $percent [expr {$cell_area / double($dbu * $dbu)}]]
if {$percent < $area_low || $percent > $area_high} {
  fail "$figure, outside $area_low to $area_high%"
} else {
  pass $figure
}

# reach: every cell's middle to the middle of the nearest group
set regions [spare_regions $block [expr {[info exists spare_join] ? $spare_join : "down"}]]
set worst {}
set beyond 0
set limit [expr {$reach_limit * $dbu}]
foreach center $centers {
  lassign $center name cx cy
  set nearest {}
  foreach group $group_centers {
    lassign $group index gx gy
    set distance [expr {hypot($cx - $gx, $cy - $gy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set region [spare_region_of $regions $cx $cy]
  set key [lmap value $region {format %.1f [expr {$value / double($dbu)}]}]
  if {![dict exists $worst $key] || $nearest > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $nearest $name]
  }
  if {$nearest > $limit} {
    incr beyond
    dict incr beyond_in $key
  }
}
dict for {key value} $worst {
  lassign $value distance name
  set count [expr {[info exists beyond_in] && [dict exists $beyond_in $key] ? [dict get $beyond_in $key] : 0}]
  puts [format "info region %s: farthest %.1f um (%s), %d cells beyond %.0f um" \
    $key [expr {$distance / $dbu}] $name $count $reach_limit]
}
set farthest [tcl::mathfunc::max {*}[lmap value [dict values $worst] {lindex $value 0}]]
set figure [format "reach %.1f um at most, %d of %d cells beyond %.0f um" \
  [expr {$farthest / $dbu}] $beyond [llength $centers] $reach_limit]
if {!$beyond} {
  pass $figure
} elseif {$pending ne ""} {
  puts "OPEN $figure, listed: $pending"
  incr opened
} else {
  fail $figure
}

if {$failures} {
  puts "spare check: FAIL ($failures)"
  exit 1
}
puts "spare check: [expr {$opened ? "OPEN" : "PASS"}]"
