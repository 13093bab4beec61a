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

# port registers
# The insertion delay that the chip balances its clock to: the mean arrival
# at the registers that capture in_* or launch out_*.
set register_clock {}
foreach pin [all_registers -rise_clock clk_video -edge_triggered -clock_pins] {
  dict set register_clock [get_full_name [$pin instance]] $pin
}
set port_cells {}
foreach pin [concat [get_fanout -from [get_ports in_*] -endpoints_only -flat] \
    [get_fanin -to [get_ports out_*] -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    set name [get_full_name [$pin instance]]
    if {[dict exists $register_clock $name]} {
      dict set port_cells $name 1
    }
  }
}
foreach corner $corners {
  set times [lmap name [dict keys $port_cells] {clock_arrival [dict get $register_clock $name] $corner}]
  puts [format "%s port registers: %d, mean clock arrival %.3f" $corner [llength $times] [mean $times]]
}

# partition gate enables
# After a reset the enable register's output must reach every partition
# gate well within the clock's low phase.
foreach pin [get_pins $clock_partition_pins] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set gate [$driver instance]
  while {![get_property [get_lib_cells -of_objects $gate] is_clock_gate]} {
    set input [lindex [get_pins -of_objects $gate -filter "direction == input"] 0]
    set gate [[lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0] instance]
  }
  set enable [get_pins [get_full_name $gate]/GATE]
  foreach corner $corners {
    with_output_to_variable text {report_checks -to $enable -path_delay max -scene $corner -format full -digits 3}
    if {[regexp {([0-9.]+)\s+clock network delay} $text -> launch] && [regexp {([0-9.]+)\s+data arrival time} $text -> arrival]} {
      puts [format "%s enable of %s: %.3f ns after its register's clock" $corner [get_full_name $gate] [expr {$arrival - $launch}]]
    }
  }
}
