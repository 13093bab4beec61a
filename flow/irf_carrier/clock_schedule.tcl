# read schedule
# Each bank's read-data registers take the SRAM output with no logic in
# between. In the 108 MHz grade they must be clocked clock_read_lead after
# the SRAM clock pins at the slow corner, early arrival against late. Their
# read gate keeps its place in the tree, and a chain of delay cells between
# the gate and its subtree makes up the difference, so the gate's enable
# keeps the partition's normal timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# the loads of a net, looking through buffers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[net_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the first cell ahead of a net that is not a buffer
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [net_source [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  error "net [$net getName] has no driver"
}

proc clock_arrival {pin corner edge} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "(clk_video ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [set $edge]
}

# srams, read-data registers and their gates
set sram_clocks {}
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  lappend sram_clocks [get_pins [$inst getName]/A_CLK]
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [net_loads [$iterm getNet]] {
        if {[$load getInst] ne "NULL" && [[$load getInst] findITerm CLK] ne "NULL"} {
          lappend read_registers [$load getInst]
        }
      }
    }
  }
}
set read_registers [lsort -unique $read_registers]
set read_clocks [lmap inst $read_registers {get_pins [$inst getName]/CLK}]
set read_gates [lsort -unique [lmap inst $read_registers {net_source [[$inst findITerm CLK] getNet]}]]
puts "read schedule: [llength $read_registers] read-data registers behind [llength $read_gates] gates\
  ([join [lmap gate $read_gates {$gate getName}] {, }])"

proc read_lead {} {
  global sram_clocks read_clocks
  estimate_parasitics -placement
  set sram_late [tcl::mathfunc::max {*}[lmap pin $sram_clocks {clock_arrival $pin slow late}]]
  set read_early [tcl::mathfunc::min {*}[lmap pin $read_clocks {clock_arrival $pin slow early}]]
  expr {$read_early - $sram_late}
}

# the cell that a gate drives
proc chain_head {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "gate [$gate getName] drives nothing"
}

# chain
# A driver takes the gate's loads, and delay cells go in between the gate
# and the driver, the larger while the lead is short by more than
# clock_read_coarse and the smaller after that.
set_propagated_clock [all_clocks]
set lead [read_lead]
puts [format "read schedule: lead %.3f ns at the slow corner before the chain" $lead]
set chain {}
foreach gate $read_gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
  set box [$gate getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set name [string map {. _} [$gate getName]]
  insert_buffer -buffer_cell $clock_read_driver -load_pins $loads -location $location \
    -buffer_name ${name}_read_driver -net_name ${name}_read_clock
  lappend chain [chain_head $gate]
}
for {set step 0} {$lead < $clock_read_lead} {incr step} {
  if {$step == $clock_read_max_steps} {
    error [format "read schedule: lead %.3f ns after %d steps, short of %.3f ns" $lead $step $clock_read_lead]
  }
  set cell [lindex $clock_read_cells [expr {$clock_read_lead - $lead > $clock_read_coarse ? 0 : 1}]]
  foreach gate $read_gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
    set box [$gate getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set name [string map {. _} [$gate getName]]_read_delay_$step
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_clock
    lappend chain [chain_head $gate]
  }
  set lead [read_lead]
  puts [format "read schedule: step %d, %s, lead %.3f ns" $step $cell $lead]
}
foreach inst $chain {
  $inst setDoNotTouch 1
}
puts [format "read schedule: %d cells, lead %.3f ns at the slow corner, %.3f ns at the fast corner" \
  [llength $chain] $lead [expr {[tcl::mathfunc::min {*}[lmap pin $read_clocks {clock_arrival $pin fast early}]]
    - [tcl::mathfunc::max {*}[lmap pin $sram_clocks {clock_arrival $pin fast late}]]}]]
