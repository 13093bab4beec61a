set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set key [string toupper $corner]
set partitions $::env(FLAT_PARTITIONS)
set parasitics $::env(FLAT_PARASITICS)
set work $::env(FLAT_WORK)
set listed 10
set printed 3
set label "flat $mode $corner"
set basis [expr {$::env(FLAT_PARASITICS) eq "extracted" ? "" : " (top parasitics $::env(FLAT_PARASITICS))"}]

proc say {text} {
  puts $::channel $text
  puts $text
}

proc note {text} {
  puts $::channel $text
}

proc fail {text} {
  say "$::label: FAIL, $text$::basis"
  close $::channel
  exit 1
}

file mkdir $work
set channel [open $::env(FLAT_REPORT) w]

# inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set libs [list $::env(CELL_LIB_$key) {*}$::env(FLAT_SRAM_LIB_$key)]
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $::env(SDC) {*}$libs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# RC corner
# Each level is extracted once, with the kit's nominal rules. The slow corner
# reads its capacitance scaled up and the fast corner scaled down by the
# spread of the kit's max and min rule sets, through the C_UNIT line of a
# copy of each SPEF.
proc scaled_spef {source factor target} {
  set in [open $source r]
  set out [open $target w]
  set found 0
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    fail "$source has no *C_UNIT line"
  }
}
set scale $::env(FLAT_RC_$key)
scaled_spef $top_spef $scale [file join $work top.$corner.spef]
scaled_spef $partition_spef $scale [file join $work partition.$corner.spef]

proc read_parasitics {} {
  read_spef [file join $::work top.$::corner.spef]
  foreach instance $::partitions {
    read_spef -path $instance [file join $::work partition.$::corner.spef]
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
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    fail "no instance $instance in $top_netlist"
  }
}

# constraints
# The port budgets count from the registers' mean clock arrival, so the
# parasitics are read ahead of the SDC. They are read again after it,
# because a load that the SDC sets after the first arrival query is timed on
# the old reduced nets until then.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

say "$label: top netlist $top_netlist, parasitics $top_spef ($parasitics)"
say "$label: partition netlist $partition_netlist, parasitics $partition_spef (extracted) on $partitions"
say "$label: capacitance scaled by $scale for the $corner corner"

# annotation
# Tie cells and nets held by case analysis carry no transition, so a driver
# that lacks parasitics counts only where its value can change.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
set open_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    set pin [lindex [get_pins -quiet $name] 0]
    set port [lindex [get_ports -quiet $name] 0]
    if {$pin eq "" && $port ne ""} {
      set pin [sta::get_port_pin $port]
    }
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend open_drivers $name
    }
  } elseif {[string trim $line] ne "" && ![string match {\[WARNING*} $line]} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "the annotation report has no counts"
}
say [format "%s: %d drivers without parasitics and %d in part, %d of them switching" $label \
  [dict get $counts unannotated] [dict get $counts "partially unannotated"] [llength $open_drivers]]
foreach name [lrange $open_drivers 0 9] {
  say "  no parasitics: $name"
}
if {[llength $open_drivers] > 0 && $parasitics eq "extracted"} {
  fail "[llength $open_drivers] switching drivers have no parasitics or only part"
}

# slack of the whole design
proc measure {command pattern} {
  with_output_to_variable text {uplevel #0 $command}
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    fail "unparsed report of '$command': [string trim $text]"
  }
  return $value
}
set failed {}
foreach {side kind} {max setup min hold} {
  set worst [measure "report_worst_slack -$side -digits 3" "^worst slack $side (\\S+)$"]
  set tns [measure "report_tns -$side -digits 3" "^tns $side (\\S+)$"]
  say [format "%s: %s worst slack %.3f ns, tns %.3f ns%s" $label $kind $worst $tns $basis]
  if {$worst < 0} {
    lappend failed "$kind slack $worst ns"
  }
}

# boundary paths
proc side {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# clock_arrival PIN SIDE: the early (min) or late (max) clock arrival at the
# register of PIN, derates included, or nothing for a port
proc clock_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_${side}_rise]
    }
  }
  return ""
}

# Each partition's clock pin has the name of the top's clock port.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set found {}
set through {}
foreach instance $partitions {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/$clock_port"} {
      lappend pins $pin
    }
  }
  dict set through $instance $pins
  foreach {side kind} {max setup min hold} {
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      set id "$kind [get_full_name $stop]"
      if {[dict exists $found $id]} continue
      set launch [clock_arrival $start $side]
      set capture [clock_arrival $stop [expr {$side eq "max" ? "min" : "max"}]]
      set crpr [expr {[$end crpr] * 1e9}]
      set registers [expr {$launch ne "" && $capture ne ""}]
      if {!$registers} {
        set launch 0.0
        set capture 0.0
      }
      dict set found $id [list kind $kind boundary "[side $start] -> [side $stop]" via $instance \
        start [get_full_name $start] end [get_full_name $stop] pin $stop slack [get_property $end slack] \
        launch $launch capture $capture skew [expr {$capture - $launch}] crpr $crpr registers $registers]
    }
  }
}
if {[dict size $found] == 0} {
  fail "no timed path crosses a partition boundary"
}

set boundaries {}
dict for {id path} $found {
  dict lappend boundaries [dict get $path boundary] $path
}

say ""
say "$label: paths across each boundary in ns, with the skew of capture less launch clock arrival between registers$basis"
say [format "  %-26s %6s %8s %8s %8s %8s" boundary paths setup hold "min skew" "max skew"]
foreach boundary [lsort [dict keys $boundaries]] {
  set paths [dict get $boundaries $boundary]
  set worst [dict create setup {} hold {}]
  set skews {}
  foreach path $paths {
    dict lappend worst [dict get $path kind] [dict get $path slack]
    if {[dict get $path registers]} {
      lappend skews [dict get $path skew]
    }
  }
  set cells [list [llength $paths]]
  foreach kind {setup hold} {
    set values [dict get $worst $kind]
    lappend cells [expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "-"}]
  }
  if {[llength $skews]} {
    lappend cells [format %.3f [tcl::mathfunc::min {*}$skews]] [format %.3f [tcl::mathfunc::max {*}$skews]]
  } else {
    lappend cells - -
  }
  say [format "  %-26s %6s %8s %8s %8s %8s" $boundary {*}$cells]
}

# facing registers
# Hold across a boundary has little margin at the fast corner, so each
# boundary lists its registers with the least hold slack, with the slack
# that the same path would have at zero skew.
say ""
say "$label: least hold slack between facing registers$basis"
foreach boundary [lsort [dict keys $boundaries]] {
  set rows {}
  foreach path [dict get $boundaries $boundary] {
    if {[dict get $path kind] eq "hold" && [dict get $path registers]} {
      lappend rows [list [dict get $path slack] $path]
    }
  }
  if {![llength $rows]} continue
  set shown 0
  say "  $boundary"
  say [format "    %8s %8s %8s %8s %8s  %s" launch capture skew slack "at zero" "launch -> capture"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 $listed-1] {
    set path [lindex $row 1]
    set zero [expr {[dict get $path slack] + [dict get $path skew] + [dict get $path crpr]}]
    set line [format "    %8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s" [dict get $path launch] [dict get $path capture] \
      [dict get $path skew] [dict get $path slack] $zero [dict get $path start] [dict get $path end]]
    if {[incr shown] <= $printed} {
      say $line
    } else {
      note $line
    }
  }
}

# the worst boundary paths in full
foreach {side kind} {max setup min hold} {
  set rows {}
  dict for {id path} $found {
    if {[dict get $path kind] eq $kind} {
      lappend rows [list [dict get $path slack] $path]
    }
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
    set path [lindex $row 1]
    with_output_to_variable text {
      report_checks -path_delay $side -through [dict get $through [dict get $path via]] -to [dict get $path pin] \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    puts $channel "\n$kind path across a boundary\n$text"
  }
}
with_output_to_variable text {
  report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 3
}
puts $channel "\nworst paths of the whole design\n$text"

if {[llength $failed]} {
  fail [join $failed ", "]
}
if {$parasitics ne "extracted"} {
  say "$label: PASS on $parasitics parasitics of the top, not a sign-off figure"
} else {
  say "$label: PASS"
}
close $channel
