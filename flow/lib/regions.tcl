# New buffers and diodes belong to no group, so legalizing keeps them out of a
# region's boxes, and they line its edges and crowd the routes across them.
# A clock buffer, port buffer or diode (region_join_cells) that stands within
# region_reach of a region's box, and whose loads all lie in that inclusive
# region, joins the region and moves to its loads' middle ahead of
# legalizing. One with no loads but ports or blocks goes by the other cells
# on its nets. Repair buffers stay out, since moving a buffer strung along a
# long wire to its loads undoes the repair.
proc region_neighbours {inst outputs_only} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$outputs_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc near_region {inst region} {
  set reach [expr {round($::region_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set cell [$inst getBBox]
  foreach box [$region getBoundaries] {
    if {[$cell xMax] >= [$box xMin] - $reach && [$cell xMin] <= [$box xMax] + $reach
        && [$cell yMax] >= [$box yMin] - $reach && [$cell yMin] <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

proc region_gate_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match $::region_gate_cells [[[$other getInst] getMaster] getName]]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

proc join_regions {} {
  if {![info exists ::region_join_cells]} {
    return
  }
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![llength [lmap pattern $::region_join_cells {if {[string match $pattern $name]} {set pattern} continue}]]} {
      continue
    }
    set cells [region_neighbours $inst 1]
    if {![llength $cells]} {
      set cells [region_neighbours $inst 0]
    }
    set groups [lsort -unique [lmap cell $cells {$cell getGroup}]]
    set group [lindex $groups 0]
    if {[llength $groups] != 1 || $group eq "NULL" || [[$group getRegion] getRegionType] ne "INCLUSIVE"
        || ![near_region $inst [$group getRegion]]} {
      continue
    }
    # the first buffer behind a clock gate stays beside the gate, whose
    # output is weak
    set driver [region_gate_driver $inst]
    if {$driver ne ""} {
      set cells [list $driver]
    }
    set xs {}
    set ys {}
    foreach cell $cells {
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend moves [list $inst $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  foreach move $moves {
    lassign $move inst group x y
    $group addInst $inst
    $inst setLocation $x $y
  }
  puts "cells joining a region: [llength $moves]"
}
