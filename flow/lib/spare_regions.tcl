# Logic regions of a level for its spare cells: the core less its macros
# and placement blockages, which the floorplan keeps free of logic, cut at
# every edge of those into a grid of boxes. Free boxes are joined first
# down each column and then across boxes of the same height, or across first
# when the level sets spare_join to across. Boxes are in database units.
proc spare_regions {block {join down}} {
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set xs [list [lindex $core_box 0] [lindex $core_box 2]]
  set ys [list [lindex $core_box 1] [lindex $core_box 3]]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set free {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set box [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      set open 1
      foreach macro $macros {
        if {[spare_overlap $box $macro]} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend free $box
      }
    }
  }

  if {$join eq "across"} {
    return [spare_join [spare_join $free 0] 1]
  }
  return [spare_join [spare_join $free 1] 0]
}

proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# joins boxes that abut and share their extent, down (vertical 1) or across
proc spare_join {boxes vertical} {
  set joined {}
  set order [expr {$vertical ? 1 : 0}]
  foreach box [lsort -integer -index $order $boxes] {
    lassign $box x0 y0 x1 y1
    set done 0
    for {set k 0} {$k < [llength $joined]} {incr k} {
      lassign [lindex $joined $k] jx0 jy0 jx1 jy1
      if {$vertical && $jx0 == $x0 && $jx1 == $x1 && $jy1 == $y0} {
        lset joined $k 3 $y1
        set done 1
        break
      }
      if {!$vertical && $jy0 == $y0 && $jy1 == $y1 && $jx1 == $x0} {
        lset joined $k 2 $x1
        set done 1
        break
      }
    }
    if {!$done} {
      lappend joined $box
    }
  }
  return $joined
}

# the region that holds a point, or an empty list
proc spare_region_of {regions x y} {
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return {}
}

# Standard cells that count for the spares' reach and area: logic, repair
# and clock cells, ties and diodes, but not fill and not the spares.
proc spare_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}
