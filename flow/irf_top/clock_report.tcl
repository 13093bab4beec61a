# partition clocks
# For each corner, the arrival at each partition's clock pin plus the
# latest clock tree path of its view at that pin's slew, against the mean
# arrival at the top's registers that face the partitions.
source [file join $flow_dir $block_name clock.tcl]
proc view_insertion {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "(clk_video ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

foreach corner $corners {
  set key [string toupper $corner]
  set lib [lindex $::env(MACRO_LIB_$key) 0]
  # a partition with a balance view is lined up by it
  set balance [string map {6_final_ 6_final_balance_} $lib]
  if {$balance ne $lib && [file exists $balance]} {
    set lib $balance
  }
  set boundary {}
  set all {}
  foreach pin [all_registers -rise_clock clk_video -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match *slgcp* [get_property $cell ref_name]]} {
      continue
    }
    set time [clock_arrival $pin $corner]
    lappend all $time
    foreach pattern $clock_boundary_registers {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend boundary $time
        break
      }
    }
  }
  puts [format "%s top registers: mean %.3f, %.3f to %.3f; facing the partitions: mean %.3f" \
    $corner [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $boundary]]
  foreach pin [get_pins $clock_partition_pins] {
    set arrival [clock_arrival $pin $corner]
    set slew [get_property $pin [expr {$corner eq "fast" ? "slew_min" : "slew_max"}]]
    set inside [view_insertion $lib $slew]
    puts [format "%s %s: pin %.3f, slew %.3f, view %.3f, registers %.3f, %+.3f from the facing mean" \
      $corner [get_full_name $pin] $arrival $slew $inside [expr {$arrival + $inside}] \
      [expr {$arrival + $inside - [mean $boundary]}]]
  }
}
