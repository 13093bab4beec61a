set work $::env(POWER_DIR)
set partitions $::env(POWER_PARTITIONS)
set parasitics $::env(POWER_PARASITICS)
set scope $::env(POWER_SCOPE)
set limit $::env(POWER_IDLE_LIMIT)
set annotated_min $::env(POWER_ANNOTATED_MIN)
set basis [expr {$parasitics eq "extracted" ? "" : " (top parasitics $parasitics)"}]

proc say {text} {
  puts $::channel $text
  puts $text
}

proc fail {text} {
  say "idle power: FAIL, $text$::basis"
  close $::channel
  exit 1
}

set channel [open [file join $work power.rpt] w]

# inputs
set top_netlist $::env(POWER_TOP_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set partition_netlist $::env(POWER_PARTITION_NETLIST)
set partition_spef $::env(POWER_PARTITION_SPEF)
set libs [list $::env(CELL_LIB_TYP) {*}$::env(POWER_SRAM_LIB_TYP)]
set windows_file [file join $work windows]
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $::env(SDC) $windows_file {*}$libs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# windows from the bench, in ns
set windows {}
set in [open $windows_file]
foreach line [split [read $in] \n] {
  if {[regexp {^(\w+) (\d+) (\d+) (\S+)$} $line -> run start end saif]} {
    dict set windows $run [list $start $end $saif]
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of $windows_file: $line"
  }
}
close $in
foreach run {idle sustained} {
  if {![dict exists $windows $run]} {
    fail "no $run window in $windows_file"
  }
}

# design
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $partition_netlist
set top_cell irf_top
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  append top_cell _$::env(IRF_DERIVATIVE)
}
link_design $top_cell

proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance $::partitions {
    read_spef -path $instance $::partition_spef
  }
}
set ::env(SIGNOFF_MODE) func
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# The SRAMs are the only macros, and the report's Macro group is their own
# power, which the standard-cell figure leaves out.
set macros {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    dict incr macros [get_property $instance ref_name]
  }
}
say "idle power: typical corner, top parasitics $top_spef ($parasitics), partition parasitics $partition_spef"
say "idle power: macros left out of the standard-cell power: [join [lmap {name count} $macros {list $count $name}] {, }]"

# activity
# The simulator writes a SAIF file by nets, so each net's transitions and
# high time go to every pin on it.
proc read_saif_nets {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> count unit]} {
    fail "$file has no TIMESCALE"
  }
  if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
    fail "$file has no DURATION"
  }
  set ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  set path {}
  set nets {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend path [regsub -all {\\(.)} $name {\1}]
    } elseif {$line eq "(NET"} {
      lappend path ""
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
      set name [regsub -all {\\(.)} $name {\1}]
      dict set nets [join [list {*}[lrange $path 0 end-1] $name] /] [list $t0 $t1 $tc]
    } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\M} $line]} {
      fail "unparsed line of $file: $line"
    }
  }
  return [list [expr {$duration * $ns}] $nets]
}

proc pattern {name} {
  string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name
}

proc annotate {nets duration prefix} {
  set groups {}
  set missing {}
  dict for {name values} $nets {
    set local [string range $name [string length $prefix/] end]
    set net [get_nets -quiet [pattern $local]]
    if {[string first $prefix/ $name] != 0 || $net eq ""} {
      lappend missing $local
      continue
    }
    lassign $values t0 t1 tc
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    set key [list [expr {$tc / $duration}] $duty]
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        dict lappend groups $key $pin
      }
    }
    set port [get_ports -quiet [pattern $local]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density [lindex $key 0] -duty $duty
    }
  }
  dict for {key pins} $groups {
    set_power_activity -pins $pins -density [lindex $key 0] -duty [lindex $key 1]
  }
  return $missing
}

proc group_power {} {
  with_output_to_variable text {report_power -digits 4}
  set power {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      if {![string is double -strict $total]} {
        fail "unparsed power of group $group: $line"
      }
      dict set power $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $power $group]} {
      fail "the power report has no $group row"
    }
  }
  return $power
}

proc annotated_share {} {
  with_output_to_variable text {report_activity_annotation}
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)$} $line -> source count]} {
      dict incr counts $source $count
    } elseif {[string trim $line] ne "" && ![regexp {^Annotated|^\[} $line]} {
      fail "unparsed line of the activity annotation report: $line"
    }
  }
  if {![dict exists $counts unannotated]} {
    fail "the activity annotation report has no unannotated count"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [list [expr {$total - [dict get $counts unannotated]}] $total]
}

# the top's clock network
# Buffers, delay cells and clock gates from the clock port to the top's
# registers and the partition pins. Their switching power covers the clock
# nets' wires and pins, and the registers' own clock power stays under
# Sequential.
proc top_clock_network {port} {
  set network {}
  set queue [list [get_nets -of_objects [get_ports $port]]]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_lib_cells -of_objects $cell]
      if {[info exists seen($name)]} {
        continue
      }
      if {[get_property $master is_buffer] || [get_property $master is_inverter]
          || ([get_property $master is_clock_gate]
              && [get_property [$master find_liberty_port [get_property $pin lib_pin_name]] is_clock])} {
        set seen($name) 1
        lappend network $cell
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $out]
        }
      }
    }
  }
  return $network
}

proc cells_power {cells} {
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage power name]
        && [string is double -strict $power]} {
      set total [expr {$total + $power}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    fail "the instance power report gives $count of [llength $cells] cells"
  }
  return $total
}

# Each partition's clock pin has the name of the top's clock port.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_pins [lmap instance $partitions {string cat $instance/$clock_port}]

# A cut run ends at its last event before the window closes, which is less
# than a clock period early.
set period [get_property [lindex [all_clocks] 0] period]

set results {}
set failed {}
set net_names {}
foreach run {sustained idle} {
  lassign [dict get $windows $run] start end saif
  set started [clock seconds]
  lassign [read_saif_nets $saif] duration nets
  if {abs($duration - ($end - $start)) > $period} {
    fail "$saif lasts $duration ns, its window $start to $end ns"
  }

  # Both runs must give every pin its own activity, or one would keep the
  # other's.
  set names [lsort [dict keys $nets]]
  if {[llength $net_names] && $names ne $net_names} {
    fail "the two runs' activity files name different nets"
  }
  set net_names $names

  set missing [annotate $nets $duration [join $scope /]]
  if {[llength $missing]} {
    fail "[llength $missing] nets of $saif are not in the design, such as [lrange $missing 0 2]"
  }
  lassign [annotated_share] annotated pins
  set share [expr {double($annotated) / $pins}]
  set power [group_power]
  set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
  dict set results $run $cells

  set toggles {}
  foreach pin $clock_pins {
    set key [join [list {*}$scope $pin] /]
    lappend toggles [expr {[dict exists $nets $key] ? [lindex [dict get $nets $key] 2] : "none"}]
  }
  say [format "idle power: %s window %d to %d ns, standard cells %.3f mW, SRAMs %.3f mW left out%s" \
    $run $start $end [expr {$cells * 1e3}] [expr {[dict get $power Macro] * 1e3}] $basis]
  say [format "idle power: %s activity on %d of %d pins (%.1f%%), read in %d s" \
    $run $annotated $pins [expr {$share * 100}] [expr {[clock seconds] - $started}]]
  say "idle power: $run partition clock transitions: [join $toggles { }]"
  with_output_to_variable text {report_power -digits 4}
  puts $channel "\n$run\n$text"

  # the share of named cells, such as those that an ECO added
  if {[info exists ::env(POWER_CELLS)] && $::env(POWER_CELLS) ne ""} {
    set named [get_cells $::env(POWER_CELLS)]
    set named_power [cells_power $named]
    say [format "idle power: %s, %d named cells %.4f mW" $run [llength $named] [expr {$named_power * 1e3}]]
  }

  if {![info exists clock_network]} {
    set clock_network [top_clock_network $clock_port]
    if {![llength $clock_network]} {
      fail "no clock network found from $clock_port"
    }
  }
  say [format "idle power: %s, top clock network of %d cells %.3f mW" \
    $run [llength $clock_network] [expr {[cells_power $clock_network] * 1e3}]]

  if {$share < $annotated_min} {
    lappend failed [format "%s: %.1f%% of pins annotated, below %.0f%%" $run [expr {$share * 100}] [expr {$annotated_min * 100}]]
  }
  if {$run eq "idle" && [lsearch -not -exact $toggles 0] >= 0} {
    lappend failed "idle: a partition clock runs, so a sweep is active in the window"
  }
}

set ratio [expr {[dict get $results idle] / [dict get $results sustained]}]
say [format "idle power: idle over sustained %.1f%%, limit %.0f%%%s" [expr {$ratio * 100}] [expr {$limit * 100}] $basis]
if {$ratio > $limit} {
  lappend failed [format "idle is %.1f%% of sustained" [expr {$ratio * 100}]]
}
if {[llength $failed]} {
  fail [join $failed "; "]
}
if {$parasitics ne "extracted"} {
  say "idle power: PASS on $parasitics parasitics of the top, not a sign-off figure"
} else {
  say "idle power: PASS"
}
close $channel
