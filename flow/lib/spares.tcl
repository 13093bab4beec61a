# Spare cell groups, placed after global placement. Each logic region of the
# level is cut into equal tiles whose corners lie within the reach of their
# middle, and every tile with logic of its own region within that reach gets
# one group at its middle. A region lower than spare_sparse_below gets a
# group every spare_sparse_pitch along it instead. Groups are FIRM, so
# legalization moves the logic around them.
source [file join $flow_dir lib spare_regions.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set regions [spare_regions $block [expr {[info exists spare_join] ? $spare_join : "down"}]]

# the level's clock and its most common flop reset
set spare_clock_net [[$block findBTerm $spare_clock_port] getNet]
set resets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm $spare_flop_reset]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict incr resets [[$iterm getNet] getName]
  }
}
set spare_reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
puts "spares: clock [$spare_clock_net getName], reset [$spare_reset_net getName]"

# cell middles and fixed boxes, by region
set centers {}
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[spare_counted $inst]} {
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the rows inside a box, as one box of row extents
proc row_extent {box} {
  lassign $box x0 y0 x1 y1
  set extent {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] >= $x1 || [$r xMax] <= $x0 || [$r yMin] >= $y1 || [$r yMax] <= $y0} {
      continue
    }
    set rx0 [expr {max([$r xMin], $x0)}]
    set rx1 [expr {min([$r xMax], $x1)}]
    if {![llength $extent]} {
      set extent [list $rx0 [$r yMin] $rx1 [$r yMax]]
    } else {
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($ex0, $rx0)}] [expr {min($ey0, [$r yMin])}] \
        [expr {max($ex1, $rx1)}] [expr {max($ey1, [$r yMax])}]]
    }
  }
  return $extent
}

# A group's middle lies on the row boundary, or for a group of odd rows the
# row middle, nearest its tile's middle, with the group inside the region.
proc snap_middle {extent y rows} {
  lassign $extent x0 y0 x1 y1
  set half [expr {$rows * $::row_height / 2.0}]
  set bottom [expr {$y0 + round(($y - $half - $y0) / double($::row_height)) * $::row_height}]
  set bottom [expr {min(max($bottom, $y0), $y1 - $rows * $::row_height)}]
  expr {$bottom + $half}
}

# tiles of a region: the fewest n x m for which every corner of the span of
# cell middles in a tile lies within the reach of its group's middle
proc region_tiles {extent reach rows} {
  lassign $extent x0 y0 x1 y1
  set margin [expr {$::row_height / 2}]
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best {}
  for {set n 1} {$n <= int($width / $reach) + 2} {incr n} {
    for {set m 1} {$m <= int($height / $reach) + 2} {incr m} {
      if {[llength $best] && $n * $m >= [lindex $best 0] * [lindex $best 1]} {
        break
      }
      set fits 1
      for {set j 0} {$j < $m && $fits} {incr j} {
        set ty0 [expr {max($y0 + $j * $height / $m, $y0 + $margin)}]
        set ty1 [expr {min($y0 + ($j + 1) * $height / $m, $y1 - $margin)}]
        set gy [snap_middle $extent [expr {$y0 + ($j + 0.5) * $height / $m}] $rows]
        set dx [expr {$width / (2.0 * $n) + $::site_width}]
        set dy [expr {max(abs($ty0 - $gy), abs($ty1 - $gy))}]
        if {hypot($dx, $dy) > $reach} {
          set fits 0
        }
      }
      if {$fits} {
        set best [list $n $m]
        break
      }
    }
  }
  return $best
}

proc new_spare {master name x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r yMin] == $y && [$r xMin] <= $x && [$r xMax] > $x} {
      return $row
    }
  }
  return NULL
}

# A group stands on the rows of spare_rows, or of spare_rows_narrow in a
# region too narrow for those.
proc layout_width {layout} {
  set widest 0
  foreach row $layout {
    set width 0
    foreach kind $row {
      incr width [[$::db findMaster [dict get $::spare_masters $kind]] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

proc region_layout {extent} {
  lassign $extent x0 y0 x1 y1
  if {[layout_width $::spare_rows] > $x1 - $x0 && [info exists ::spare_rows_narrow]} {
    return $::spare_rows_narrow
  }
  return $::spare_rows
}

# group sites
# A tile takes a group only with at least spare_min_cells cells within reach.
if {![info exists spare_min_cells]} {
  set spare_min_cells 1
}
set sites {}
foreach region $regions {
  set extent [row_extent $region]
  if {![llength $extent]} {
    continue
  }
  lassign $extent x0 y0 x1 y1
  set height [expr {($y1 - $y0) / double($dbu)}]
  if {[info exists spare_sparse_below] && $height < $spare_sparse_below} {
    set tiles [list [expr {max(1, round(($x1 - $x0) / ($spare_sparse_pitch * $dbu)))}] 1]
  } else {
    set tiles [region_tiles $extent [expr {$spare_reach * $dbu}] [llength [region_layout $extent]]]
  }
  lassign $tiles n m
  if {[info exists spare_region_groups] && $n * $m > $spare_region_groups} {
    set n [expr {max(1, $spare_region_groups / $m)}]
  }
  set tile_width [expr {($x1 - $x0) / double($n)}]
  set tile_height [expr {($y1 - $y0) / double($m)}]
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j < $m} {incr j} {
      set tile [list [expr {$x0 + $i * $tile_width}] [expr {$y0 + $j * $tile_height}] \
        [expr {$x0 + ($i + 1) * $tile_width}] [expr {$y0 + ($j + 1) * $tile_height}]]
      set tx [expr {([lindex $tile 0] + [lindex $tile 2]) / 2}]
      set ty [expr {([lindex $tile 1] + [lindex $tile 3]) / 2}]
      set reach [expr {$spare_reach * $dbu}]
      set holds 0
      foreach center $centers {
        lassign $center cx cy
        if {$cx < [lindex $region 0] || $cx > [lindex $region 2] || $cy < [lindex $region 1] || $cy > [lindex $region 3]} {
          continue
        }
        if {hypot($cx - $tx, $cy - $ty) <= $reach} {
          incr holds
          if {$holds >= $spare_min_cells} {
            break
          }
        }
      }
      if {$holds >= $spare_min_cells} {
        lappend sites [list $tx $ty $extent]
      } elseif {$holds} {
        puts [format "spares: only %d cells within reach of (%.1f, %.1f)" $holds [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
      } else {
        puts [format "spares: no logic within reach of (%.1f, %.1f)" [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
      }
    }
  }
}

# groups
# The site moves a group width at a time, east then west, off fixed cells
# and blockages, and where a narrow region leaves no room across, a group
# height at a time north and south.
set index 0
set placed {}
foreach site $sites {
  lassign $site sx sy extent
  lassign $extent x0 y0 x1 y1
  set layout [region_layout $extent]
  set group_width [layout_width $layout]
  set middle_bottom [expr {round([snap_middle $extent $sy [llength $layout]] - [llength $layout] * $row_height / 2.0)}]
  set origin [expr {$x0 + round(($sx - $group_width / 2.0 - $x0) / double($site_width)) * $site_width}]
  set found 0
  foreach lift {0 1 -1 2 -2 3 -3} {
    set bottom [expr {$middle_bottom + $lift * round(([llength $layout] + 1) * $row_height)}]
    if {$bottom < $y0 || $bottom + round([llength $layout] * $row_height) > $y1} {
      continue
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set gx [expr {$origin + $step * ($group_width + 2 * $site_width)}]
      set row [row_at $gx $bottom]
      if {$row ne "NULL"} {
        set rx [lindex [$row getOrigin] 0]
        set gx [expr {$rx + round(($gx - $rx) / double($site_width)) * $site_width}]
      }
      set box [list $gx $bottom [expr {$gx + $group_width}] [expr {$bottom + [llength $layout] * $row_height}]]
      if {$gx < $x0 || $gx + $group_width > $x1} {
        continue
      }
      set rows_there 1
      for {set k 0} {$k < [llength $layout]} {incr k} {
        if {[row_at $gx [expr {$bottom + $k * $row_height}]] eq "NULL"} {
          set rows_there 0
        }
      }
      if {!$rows_there} {
        continue
      }
      set clear 1
      foreach other [concat $fixed $placed] {
        if {[spare_overlap $box $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {$found && $step != 0} {
    puts [format "spares: group %d moved %.2f um off its site" $index [expr {$step * ($group_width + 2 * $site_width) / double($dbu)}]]
  }
  if {$found && $lift != 0} {
    puts [format "spares: group %d moved %.2f um north of its site" $index [expr {($bottom - $middle_bottom) / double($dbu)}]]
  }
  if {!$found} {
    error "spares: no room for a group near ([expr {$sx / double($dbu)}], [expr {$sy / double($dbu)}])"
  }
  lappend placed $box

  set ties {}
  set inputs {}
  set flop {}
  set members {}
  set gates {}
  set y $bottom
  foreach row $layout {
    set orient [[row_at $gx $y] getOrient]
    set x $gx
    foreach kind $row {
      set inst [new_spare [dict get $spare_masters $kind] spare_${index}_$kind $x $y $orient]
      lappend members $inst
      incr x [[$inst getMaster] getWidth]
      if {[string match tie* $kind]} {
        lappend ties $inst
      } elseif {$kind eq "flop"} {
        set flop $inst
      } else {
        lappend gates $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    incr y $row_height
  }

  # inputs low, no tie above the library's fanout limit
  lappend inputs [$flop findITerm $spare_flop_data]
  set per_tie [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
  set k 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${index}_[string range [[$tie getMaster] getName] 7 end]_$k]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$k * $per_tie}] [expr {($k + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    incr k
  }

  # the flop on the level's clock and reset; scan stitching takes it next
  [$flop findITerm $spare_flop_clock] connect $spare_clock_net
  [$flop findITerm $spare_flop_reset] connect $spare_reset_net
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }

  # a group in a fence joins the fence's group
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach rbox [$region getBoundaries] {
      if {[spare_overlap $box [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]]} {
        foreach inst $members {
          $group addInst $inst
        }
      }
    }
  }
  incr index
}
global_connect
puts "spares: $index groups in [llength $regions] regions"
foreach region $regions {
  puts "spares: region [lmap value $region {expr {$value / double($dbu)}}]"
}
