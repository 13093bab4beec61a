set clock_name clk_video
set capture_pins {D SCD}
set hold_name {^hold[0-9]+$}
set delay_cells sg13g2_dlygate*
set listed 10

set channel ""
set failed {}
set opened {}
set pending {}

proc say {text} {
  if {$::channel ne ""} {
    puts $::channel $text
  }
  puts $text
}

proc give_up {reason} {
  say "clock metrics: FAIL ($reason)"
  if {$::channel ne ""} {
    close $::channel
  }
  exit 1
}

# A figure over its limit fails, unless the project's pending list has a
# row clock-metrics-KEY for it; it is then open, as the sign-off's OPEN.
proc judge {key label value limit shown unit} {
  if {$value <= $limit} {
    set verdict PASS
  } elseif {[dict exists $::pending $key]} {
    set verdict "OPEN, listed: [dict get $::pending $key]"
    lappend ::opened "$label $shown$unit over $limit$unit"
  } else {
    set verdict FAIL
    lappend ::failed "$label $shown$unit over $limit$unit"
  }
  say "$label: $shown$unit, limit $limit$unit, $verdict"
}

proc histogram {counts} {
  join [lmap key [lsort -integer [dict keys $counts]] {format "%s:%d" $key [dict get $counts $key]}]
}

proc by_count {counts} {
  join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%s %d" $key $count}] ", "
}

# Brackets of bus and generate names are escaped in the database.
proc plain {name} {
  string map {\\ ""} $name
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "missing input $name"
  }
  return $::env($name)
}

proc need_file {file} {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
  return $file
}

# cell kinds
# Each master is classed once from its Liberty cell. Cells without a signal
# output (fill, taps, antenna diodes) are no loads of any walk.
proc master_kind {master} {
  if {[$master isBlock]} {
    return partition
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return none
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {!$outputs} {
    return none
  }
  foreach property {is_clock_gate is_sequential is_buffer is_inverter} kind {gate register buffer inverter} {
    if {[get_property $cell $property]} {
      return $kind
    }
  }
  return logic
}

proc clock_input {master pin} {
  set cell [sta::find_liberty_cell [$master getName]]
  set port [$cell find_liberty_port $pin]
  expr {$port ne "NULL" && $port ne "" && [get_property $port is_clock]}
}

proc name {id} {
  plain [$::instance($id) getName]
}

proc master {id} {
  [$::instance($id) getMaster] getName
}

# clock arrivals
# The arrival of a register is the mean of the early and late arrivals of
# the rising clock edge at its clock pin, as the flow's clock reports take it.
proc arrival {id} {
  if {[info exists ::arrivals($id)]} {
    return $::arrivals($id)
  }
  set pin [sta::db_to_sta_pin [$::instance($id) findITerm $::clock_pin($id)]]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  set ::arrivals($id) [expr {($early + $late) / 2}]
}

try {
  # inputs
  set channel [open [need_env CLOCK_REPORT] w]
  set corner [need_env CLOCK_CORNER]
  if {$corner ni {slow fast}} {
    give_up "CLOCK_CORNER is $corner, not slow or fast"
  }
  set key [string toupper $corner]
  set limits {}
  foreach name {CLOCK_MAX_BUFFERS CLOCK_MAX_LEVELS CLOCK_MAX_SKEW HOLD_MAX_CELLS} {
    set value [need_env $name]
    if {![string is double -strict $value] || $value < 0} {
      give_up "$name is '$value', not a number"
    }
    dict set limits $name $value
  }
  if {[info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
    set list [open [need_file $::env(CLOCK_PENDING)]]
    while {[gets $list line] >= 0} {
      if {[regexp {^clock-metrics-(\S+)\s+(.*)$} $line -> row_key reason]} {
        if {$row_key ni {buffers levels hold-cells skew}} {
          give_up "unknown pending row clock-metrics-$row_key"
        }
        dict set pending $row_key [string trim $reason]
      }
    }
    close $list
  }
  set database [need_file [need_env CLOCK_DB]]
  set spef ""
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [need_file $::env(CLOCK_SPEF)]
  }
  set libs [list [need_env CELL_LIB_$key] {*}[need_env MACRO_LIB_$key]]
  foreach lib $libs {
    need_file $lib
  }
  set sdc [need_file [need_env SDC]]
  set rc [need_file [file join [need_env PLATFORM_DIR] setRC.tcl]]

  # design
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $rc
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
  say "clock metrics: $database, $corner corner, parasitics $parasitics"

  # connectivity
  array set kind_of {}
  array set kind_at {}
  array set loads {}
  array set outputs {}
  array set ports_on {}
  array set instance {}
  array set clock_pin {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists kind_of($master_name)]} {
      set kind_of($master_name) [master_kind $master]
    }
    set kind $kind_of($master_name)
    if {$kind eq "none"} continue
    set id [$inst getId]
    set instance($id) $inst
    set kind_at($id) $kind
    set outputs($id) {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs($id) [$net getId]
      } else {
        lappend loads([$net getId]) $id $pin
        if {$kind in {gate register partition} && [clock_input $master $pin]} {
          set clock_pin($id) $pin
        }
      }
    }
  }
  foreach net [$block getNets] {
    set ports_on([$net getId]) [llength [$net getBTerms]]
  }

  # clock network
  # The walk goes from the port through buffers, inverters and clock gates,
  # and ends at register and partition clock pins. The level of a pin is the
  # number of those cells between the port and the pin.
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || $port eq "" || [$port getNet] eq "NULL"} {
    give_up "no clock port $clock_name"
  }
  set root [[$port getNet] getId]
  set queue [list $root 0]
  array set reached [list $root 1]
  set tree {}
  set levels {}
  set partition_levels {}
  set strays {}
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    if {![info exists loads($net)]} continue
    foreach {id pin} $loads($net) {
      set kind $kind_at($id)
      if {$kind in {buffer inverter} || ($kind eq "gate" && [info exists clock_pin($id)] && $clock_pin($id) eq $pin)} {
        dict set tree $id $kind
        foreach out $outputs($id) {
          if {[info exists reached($out)]} {
            lappend strays "[name $id] drives a net that the clock reaches twice"
            continue
          }
          set reached($out) 1
          lappend queue $out [expr {$depth + 1}]
        }
      } elseif {$kind in {register partition} && [info exists clock_pin($id)] && $clock_pin($id) eq $pin} {
        if {$kind eq "register"} {
          dict set levels $id $depth
        } else {
          dict set partition_levels $id $depth
        }
      } else {
        lappend strays "[name $id]/$pin ([master $id])"
      }
    }
  }

  set registers {}
  set partitions {}
  foreach id [array names instance] {
    switch $kind_at($id) {
      register { lappend registers $id }
      partition { lappend partitions $id }
    }
  }
  if {![llength $registers]} {
    give_up "no registers in $database"
  }
  set unreached [lmap id $registers {expr {[dict exists $levels $id] ? [continue] : [name $id]}}]
  lappend unreached {*}[lmap id $partitions {expr {[dict exists $partition_levels $id] ? [continue] : [name $id]}}]
  if {[llength $unreached]} {
    give_up "[llength $unreached] clock pins not reached from $clock_name through buffers, inverters and clock gates, first [lindex [lsort $unreached] 0]"
  }

  # parasitics of the clock network
  # A SPEF that predates an edit of the tree lacks its new nets, which the
  # timer would then take as bare wires.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set unannotated $pin 1
    }
  }
  set bare {}
  if {[dict exists $unannotated $clock_name]} {
    lappend bare $clock_name
  }
  dict for {id kind} $tree {
    foreach iterm [$instance($id) getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        set pin [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[dict exists $unannotated $pin]} {
          lappend bare $pin
        }
      }
    }
  }
  if {[llength $bare]} {
    give_up "[llength $bare] drivers of the clock network lack parasitics, first [lindex [lsort $bare] 0]"
  }

  # clock buffers
  set buffers 0
  set gates 0
  set delays 0
  set cells {}
  set fanouts {}
  dict for {id kind} $tree {
    if {$kind eq "gate"} {
      incr gates
      continue
    }
    incr buffers
    dict incr cells [master $id]
    if {[string match $delay_cells [master $id]]} {
      incr delays
    }
    set fanout 0
    foreach out $outputs($id) {
      if {[info exists loads($out)]} {
        incr fanout [expr {[llength $loads($out)] / 2}]
      }
      incr fanout $ports_on($out)
    }
    dict incr fanouts $fanout
  }
  judge buffers "clock buffers" $buffers [dict get $limits CLOCK_MAX_BUFFERS] $buffers ""
  say "  clock gates: $gates"
  say "  delay cells among the buffers: $delays"
  say "  buffers by cell: [by_count $cells]"
  say "  buffer fanout (fanout:buffers): [histogram $fanouts]"
  if {[llength $strays]} {
    say "  other loads of the clock network: [llength $strays], first [lindex [lsort $strays] 0]"
  }

  # levels
  set counts {}
  dict for {id depth} $levels {
    dict incr counts $depth
  }
  set deepest [tcl::mathfunc::max {*}[dict values $levels]]
  set shallowest [tcl::mathfunc::min {*}[dict values $levels]]
  set at_deepest [lsort [lmap {id depth} $levels {expr {$depth == $deepest ? [name $id] : [continue]}}]]
  judge levels "clock levels" $deepest [dict get $limits CLOCK_MAX_LEVELS] "$shallowest to $deepest" ""
  say "  registers: [dict size $levels]"
  say "  levels (level:registers): [histogram $counts]"
  say "  deepest register: [lindex $at_deepest 0] ($deepest levels)"
  say "  partition clock pins: [join [lmap {id depth} [lsort -stride 2 $partition_levels] {format "%s %d" [name $id] $depth}] ", "]"

  # hold cells
  set hold 0
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[regexp $hold_name [$inst getName]]} {
      incr hold
      dict incr hold_cells [[$inst getMaster] getName]
    }
  }
  judge hold-cells "hold cells" $hold [dict get $limits HOLD_MAX_CELLS] $hold ""
  if {$hold} {
    say "  hold cells by cell: [by_count $hold_cells]"
  }

  # register pairs
  # From each register's outputs through buffers and logic to the D and SCD
  # inputs of other registers. Ports, partitions and clock gates end a path.
  set pairs {}
  foreach launch $registers {
    array unset seen
    set stack $outputs($launch)
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lreplace $stack end end]
      if {![info exists loads($net)]} continue
      foreach {id pin} $loads($net) {
        switch $kind_at($id) {
          register {
            if {$pin in $capture_pins && $id != $launch} {
              dict set pairs "$launch $id" 1
            }
          }
          buffer - inverter - logic {
            if {![info exists seen($id)]} {
              set seen($id) 1
              lappend stack {*}$outputs($id)
            }
          }
        }
      }
    }
  }
  if {![dict size $pairs]} {
    give_up "no register reaches another through logic"
  }

  # skew
  set rows {}
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    set skew [expr {[arrival $capture] - [arrival $launch]}]
    lappend rows [list [expr {abs($skew)}] $skew $launch $capture]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set worst [lindex $rows 0 0]
  judge skew "clock skew $corner" $worst [dict get $limits CLOCK_MAX_SKEW] [format %.4f $worst] " ns"
  say "  register pairs: [llength $rows], among [array size arrivals] registers"
  say [format "  %8s %8s %8s  %s" skew launch capture "launch -> capture"]
  foreach row [lrange $rows 0 $listed-1] {
    lassign $row size skew launch capture
    say [format "  %8.4f %8.4f %8.4f  %s -> %s" $skew [arrival $launch] [arrival $capture] [name $launch] [name $capture]]
  }

  if {[llength $failed]} {
    say "clock metrics: FAIL ([join $failed ", "])"
    close $channel
    exit 1
  }
  if {[llength $opened]} {
    say "clock metrics: OPEN ([join $opened ", "])"
  } else {
    say "clock metrics: PASS"
  }
  close $channel
} on error {message} {
  give_up "stopped by an error: $message"
}
