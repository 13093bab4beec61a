proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc sta_pins {iterms} {
  lmap iterm $iterms {sta::db_to_sta_pin $iterm}
}

proc input_pin {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  error "no input on [get_full_name $inst]"
}

proc output_net {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output on [get_full_name $inst]"
}

proc is_clock_gate {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && $cell ne "" && [get_property $cell is_clock_gate]}
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc midway_arrival {pin scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 4 $pin]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "schedule: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the later of the rising and falling clock tree paths of a view at a slew
proc view_path {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : max_clock_tree_path" $text]
  if {$at < 0} {
    error "schedule: $lib has no max_clock_tree_path"
  }
  set paths {}
  foreach arc {cell_rise cell_fall} {
    set pattern [string map [list ARC $arc] {ARC\((\w+)\)\s*.\s*values\("([^"]+)"\)}]
    if {![regexp -start $at $pattern $text -> template values]} {
      error "schedule: $lib has no $arc on its clock tree path"
    }
    set index_at [string first "lu_table_template($template)" $text]
    regexp -start $index_at {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend paths [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  tcl::mathfunc::max {*}$paths
}

# registers behind a tap, through buffers and gates
proc tap_registers {tap} {
  set found {}
  set queue [list [output_net $tap]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        lappend queue [output_net [sta::db_to_sta_inst $inst]]
      } elseif {[get_property $cell is_sequential]} {
        lappend found [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $found
}

proc sample {items count} {
  if {[llength $items] <= $count} {
    return $items
  }
  set step [expr {double([llength $items]) / $count}]
  lmap i [lrange [lsearch -all $items *] 0 $count-1] {lindex $items [expr {int($i * $step)}]}
}

proc branch_arrival {branch scene} {
  lassign $branch kind object
  if {$kind eq "tap"} {
    set arrivals [lmap pin $::branch_pins($object) {midway_arrival $pin $scene}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set slew [get_property $object [expr {$scene eq "fast" ? "slew_min" : "slew_max"}]]
  set lib [lindex $::env([expr {$scene eq "fast" ? "MACRO_LIB_FAST" : "MACRO_LIB_SLOW"}]) 0]
  expr {[midway_arrival $object $scene] + [view_path $lib $slew]}
}

# branches
# The taps and the partitions' pin buffers carry the name of their branch,
# so that later steps find them.
proc find_branches {count} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst clock_branch]
    if {$property eq "NULL" || $property eq ""} continue
    set name [$property getValue]
    set cell [sta::db_to_sta_inst $inst]
    if {[string match u_carrier* $name]} {
      dict set branches $name [list partition [get_pins $name/$::clock_port] [input_pin $cell]]
    } else {
      set pins [tap_registers $cell]
      if {![llength $pins]} {
        error "schedule: no registers behind the $name tap"
      }
      set ::branch_pins($name) [sample $pins $count]
      dict set branches $name [list tap $name [input_pin $cell]]
    }
  }
  return [dict create {*}[lsort -stride 2 -dictionary $branches]]
}
