set step $::env(BUS_PLAN_STEP)
set work $::env(BUS_PLAN_DIR)
set partitions $::env(BUS_PLAN_PARTITIONS)
set partition_cell irf_carrier
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  append partition_cell _$::env(IRF_DERIVATIVE)
}
set trace_file [file join $work feedthrough.tsv]
set other "clock, reset, scan, test"

proc fail {text} {
  puts "bus plan: FAIL, $text"
  exit 1
}

foreach file $::env(BUS_PLAN_INPUTS) {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# slots
# A carrier stream is valid and first, one bit a slot, and a 12-bit sample
# or value. East slot s of the lanes carries west slot s + 1, east slot s of
# the results carries west slot s - 1, and the configuration passes bit for
# bit.
set buses {lanes lane results res configuration cfg}
set slot_shift {lane 1 res -1 cfg 0}
proc slot_width {field} {
  expr {$field in {sample value} ? 12 : 1}
}

# bus NAME: the bus of a partition pin
proc bus_of {pin} {
  foreach {bus prefix} $::buses {
    if {[string match ${prefix}_* $pin]} {
      return $bus
    }
  }
  return $::other
}

# west_source EAST_PIN: the west pin whose value the east pin carries one
# cycle later, or nothing for a pin that the partition launches itself
proc west_source {pin} {
  if {![regexp {^(lane|res|cfg)_out_(\w+?)(?:\[(\d+)\])?$} $pin -> prefix field index]} {
    return ""
  }
  if {$index eq ""} {
    return ${prefix}_in_$field
  }
  set source [expr {$index + [dict get $::slot_shift $prefix] * [slot_width $field]}]
  if {$source < 0} {
    return ""
  }
  return "${prefix}_in_$field\[$source\]"
}

if {$step eq "netlist"} {
  # feedthrough registers
  # Each east pin that forwards a west pin must be driven, through buffers
  # only, by one register whose D input comes, again through buffers only,
  # from that west pin.
  foreach lib $::env(BUS_PLAN_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(BUS_PLAN_PARTITION_NETLIST)
  link_design $partition_cell

  proc driver {net} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins] == 1} {
      return [list pin [lindex $pins 0]]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $pins] == 0 && [llength $ports] == 1} {
      return [list port [lindex $ports 0]]
    }
    return [list none ""]
  }

  # back NET: the first driver of NET behind a chain of buffers, and the
  # number of buffers passed
  proc back {net} {
    set buffers 0
    while 1 {
      lassign [driver $net] kind object
      if {$kind ne "pin"} {
        return [list $kind $object $buffers]
      }
      set instance [get_property $object instance]
      if {![get_property $instance is_buffer]} {
        return [list $kind $object $buffers]
      }
      incr buffers
      set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
    }
  }

  set out [open $trace_file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output" || [bus_of $name] eq $other} continue
    set source [west_source $name]
    lassign [back [get_nets -of_objects $port]] kind object buffers
    set register -
    set status ok
    if {$kind ne "pin" || ![get_property [get_property $object instance] is_sequential]} {
      set status "not driven by a register"
    } else {
      set instance [get_property $object instance]
      set register [get_full_name $instance]
      if {$source ne ""} {
        # D is the functional data input of the kit's flops
        set data {}
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
          if {[get_property $pin name] eq "D"} {
            set data $pin
          }
        }
        if {$data eq ""} {
          set status "register has no D input"
        } else {
          lassign [back [get_nets -of_objects $data]] kind object more
          if {$kind ne "port" || [get_full_name $object] ne $source} {
            set status "D does not come from $source through buffers"
          }
          incr buffers $more
        }
      }
    }
    puts $out [join [list $name [expr {$source eq "" ? "-" : $source}] $register $buffers $status] \t]
  }
  close $out
  exit 0
}

# specification
# The bus plan table of the specification gives each bus's width, cycles a
# hop and layer.
set in [open $::env(BUS_PLAN_SPEC)]
set lines [split [read $in] \n]
close $in
set start [lsearch -exact $lines "Bus plan"]
if {$start < 0} {
  fail "no Bus plan section in $::env(BUS_PLAN_SPEC)"
}
set rows {}
foreach line [lrange $lines $start+2 end] {
  if {[regexp {^[-=~]{3,}$} $line]} break
  if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
    lset rows end [list {*}[lindex $rows end] $cell]
  } elseif {[llength $rows] && [regexp {^\s+(\S.*)$} $line -> more]} {
    lset rows end end "[lindex $rows end end] $more"
  }
}
set header [lindex $rows 0]
set plan {}
foreach row [lrange $rows 1 end] {
  foreach column $header value $row {
    dict set plan [lindex $row 0] $column $value
  }
}
foreach {bus prefix} $buses {
  if {![dict exists $plan $bus]} {
    fail "the specification's bus plan has no row $bus"
  }
  set width [dict get $plan $bus Width]
  if {[regexp {^(\d+)$} $width -> win]} {
    set wout $win
  } elseif {![regexp {^(\d+) in, (\d+) out$} $width -> win wout]} {
    fail "unparsed width of $bus in the specification: $width"
  }
  set cycles [dict get $plan $bus {Cycles a hop}]
  if {![string is integer -strict $cycles]} {
    fail "unparsed cycles of $bus in the specification: $cycles"
  }
  dict set spec $bus [dict create in $win out $wout cycles $cycles layer [dict get $plan $bus Layer]]
}
if {![dict exists $plan $other]} {
  fail "the specification's bus plan has no row $other"
}
dict set spec $other [dict create layer [dict get $plan $other Layer] cycles [dict get $plan $other {Cycles a hop}]]

# feedthrough registers from the netlist step
set trace {}
set in [open $trace_file]
foreach line [split [string trim [read $in]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    fail "unparsed line of $trace_file: $line"
  }
  dict set trace [lindex $fields 0] $fields
}
close $in

# layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BUS_PLAN_PARTITION_LEF)
read_def $::env(BUS_PLAN_TOP_DEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set master [$db findMaster $partition_cell]
set width [$master getWidth]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# partition pins from the abstract
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } else {
    set edge south
  }
  dict set pins [$mterm getName] [dict create layer [[$box getTechLayer] getName] edge $edge \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
    io [string tolower [$mterm getIoType]] bus [bus_of [$mterm getName]]]
}

set failed {}
proc deviation {text} {
  lappend ::failed $text
}

# pins on a net, antenna diodes aside
proc signal_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# widths, edges and pin layers
set widths {}
dict for {name pin} $pins {
  set bus [dict get $pin bus]
  dict incr widths "$bus [dict get $pin io]"
  set layer [dict get $spec $bus layer]
  if {[dict get $pin layer] ne $layer} {
    deviation "pin $name is on [dict get $pin layer], the plan has $layer"
  }
  set edge [expr {$bus eq $other ? "south" : ([dict get $pin io] eq "input" ? "west" : "east")}]
  if {[dict get $pin edge] ne $edge} {
    deviation "pin $name is on the [dict get $pin edge] edge, the plan has the $edge edge"
  }
}
proc width {bus io} {
  expr {[dict exists $::widths "$bus $io"] ? [dict get $::widths "$bus $io"] : 0}
}
foreach {bus prefix} $buses {
  foreach {io side} {input in output out} {
    if {[width $bus $io] != [dict get $spec $bus $side]} {
      deviation "$bus has [width $bus $io] $side pins, the plan has [dict get $spec $bus $side]"
    }
  }
}

# feedthrough pairs
# East pin NAME_out_FIELD[i] of one partition faces west pin NAME_in_FIELD[i]
# of the next one, which must stand at the same height.
set pairs {}
dict for {name pin} $pins {
  if {![regexp {^(lane|res|cfg)_out_(.*)$} $name -> prefix rest]} continue
  set partner ${prefix}_in_$rest
  if {![dict exists $pins $partner]} continue
  lappend pairs [list $name $partner]
  if {[dict get $pin y] != [dict get $pins $partner y]} {
    deviation "east pin $name stands at y [um [dict get $pin y]] um, west pin $partner at [um [dict get $pins $partner y]] um"
  }
}

# cycles a hop
set forwarded {}
dict for {name fields} $trace {
  lassign $fields port source register buffers status
  if {$status ne "ok"} {
    deviation "east pin $name: $status"
  }
  if {$source eq "-"} continue
  set bus [bus_of $name]
  dict lappend forwarded $bus $name
  if {$status ne "ok"} {
    dict lappend forwarded "$bus failed" $name
  }
}
foreach {bus prefix} $buses {
  if {[dict get $spec $bus cycles] != 1} {
    deviation "the plan has [dict get $spec $bus cycles] cycles a hop for $bus, and the partition forwards through one register"
  }
}

# scan chains
if {[regexp {(\d+) chains} [dict get $plan $other Width] -> chains]} {
  foreach name {scan_in scan_out} {
    set count [llength [lsearch -all -glob [dict keys $pins] "$name\\\[*"]]
    if {$count != $chains} {
      deviation "the partition has $count $name pins, the plan has $chains chains"
    }
  }
} else {
  fail "unparsed width of $other in the specification: [dict get $plan $other Width]"
}

# the top's wires
proc net_layers {net {low ""} {high ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set ::routed 0
    return "not routed"
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {$low ne "" && ([$shape xMax] <= $low || [$shape xMin] >= $high)} continue
    lappend layers [[$shape getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

proc instance {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    fail "no instance $name in $::env(BUS_PLAN_TOP_DEF)"
  }
  return $found
}

proc pin_net {instance pin} {
  [[instance $instance] findITerm $pin] getNet
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set channels {}
proc add_net {channel bus layers} {
  set key [list $channel $bus]
  if {![dict exists $::channels $key]} {
    dict set ::channels $key [dict create nets 0 layers {}]
  }
  dict set ::channels $key nets [expr {[dict get $::channels $key nets] + 1}]
  if {$layers eq "not routed"} {
    set layers {}
  }
  dict set ::channels $key layers [lsort -unique [concat [dict get $::channels $key layers] $layers]]
}

# inputs of each partition that the top ties, by bus
proc ties {instance} {
  set counts {}
  dict for {name pin} $::pins {
    if {[dict get $pin io] ne "input" || [dict get $pin bus] eq $::other} continue
    set net [pin_net $instance $name]
    if {$net ne "NULL" && [tied $net]} {
      dict incr counts [dict get $pin bus]
    }
  }
  return $counts
}

set routed 1
set fed {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set low [[[instance $west] getBBox] xMax]
  set high [[[instance $east] getBBox] xMin]
  foreach pair $pairs {
    lassign $pair out in
    set bus [dict get $pins $out bus]
    set net [pin_net $west $out]
    if {$net eq "NULL" || $net ne [pin_net $east $in] || [signal_pins $net] != 2} {
      deviation "$west/$out does not run alone to $east/$in"
      continue
    }
    # every piece of wire in the channel must be on the planned layer
    set layers [net_layers $net $low $high]
    if {$layers ne "not routed" && $layers ne [dict get $spec $bus layer]} {
      deviation "$west/$out to $east/$in crosses the channel on [join $layers {, }]"
    }
    add_net "$west -> $east" $bus $layers
    dict incr fed "$east $bus"
  }
}

# the ends of the row
# Pins that the top leaves open at the ends of the row are listed.
set unused {}
set first [lindex $partitions 0]
set last [lindex $partitions end]
dict for {name pin} $pins {
  set bus [dict get $pin bus]
  if {$bus eq $other} continue
  if {[dict get $pin io] eq "input"} {
    set instance $first
    set channel "west top -> $first"
  } else {
    set instance $last
    set channel "$last -> east top"
  }
  set net [pin_net $instance $name]
  if {$net eq "NULL" || [tied $net]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict lappend unused $channel $name
    continue
  }
  add_net $channel $bus [net_layers $net]
  if {$instance eq $first} {
    dict incr fed "$instance $bus"
  }
}

# every input is fed or tied, and the first partition's lanes are all fed
foreach instance $partitions {
  set tie_counts [ties $instance]
  foreach {bus prefix} $buses {
    set count [expr {[dict exists $fed "$instance $bus"] ? [dict get $fed "$instance $bus"] : 0}]
    set tied [expr {[dict exists $tie_counts $bus] ? [dict get $tie_counts $bus] : 0}]
    if {$tied} {
      dict set channels [list "tied at $instance" $bus] [dict create nets $tied layers {}]
    }
    if {$count + $tied != [dict get $spec $bus in]} {
      deviation "$instance has $count $bus inputs fed and $tied tied, the plan has [dict get $spec $bus in]"
    }
  }
}
if {[dict exists [ties $first] lanes]} {
  deviation "the top ties lane inputs of $first, which takes every lane from the crossbar"
}

# clock, reset, scan and test from the south strip
set south_layers {}
foreach instance $partitions {
  dict for {name pin} $pins {
    if {[dict get $pin bus] ne $other} continue
    set net [pin_net $instance $name]
    if {$net eq "NULL"} {
      deviation "$instance/$name is not connected"
      continue
    }
    set layers [net_layers $net]
    if {$layers ne "not routed"} {
      set south_layers [lsort -unique [concat $south_layers $layers]]
    }
  }
}

# document
proc hash {file} {
  string range [lindex [exec sha256sum $file] 0] 0 11
}
proc table {channel header rows {widths ""}} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  if {$widths ne ""} {
    puts $channel "   :widths: $widths"
  }
  puts $channel ""
  foreach row [list $header {*}$rows] {
    set lead "   * - "
    foreach cell $row {
      puts $channel "$lead$cell"
      set lead "     - "
    }
  }
  puts $channel ""
}
proc layers {list} {
  if {$list eq ""} {
    return "not routed"
  }
  return [join $list ", "]
}
proc count {dictionary key} {
  expr {[dict exists $dictionary $key] ? [llength [dict get $dictionary $key]] : 0}
}

set order [list "west top -> $first"]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend order "$west -> $east"
}
lappend order "$last -> east top"
foreach instance $partitions {
  lappend order "tied at $instance"
}

set out [open $::env(BUS_PLAN_DOC) w]
puts $out ".. Generated by scripts/bus_plan.tcl (make bus-plan), do not edit. Read from"
foreach file [list $::env(BUS_PLAN_TOP_DEF) $::env(BUS_PLAN_PARTITION_LEF) $::env(BUS_PLAN_PARTITION_NETLIST)] {
  puts $out "   $file (sha256 [hash $file]...)"
}
puts $out ""
set title "Bus plan as built"
if {[info exists ::env(BUS_PLAN_TITLE)] && $::env(BUS_PLAN_TITLE) ne ""} {
  set title $::env(BUS_PLAN_TITLE)
}
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
if {[llength $failed]} {
  set verdict "The layout deviates from the plan in [llength $failed] places, which\nmake bus-plan lists."
} elseif {$routed} {
  set verdict "The top is routed, and the layout follows the plan."
} else {
  set verdict "The top is not routed yet, so no wire layer is known. Everything\nelse follows the plan."
}
puts $out "The crossing buses are read from the top's layout, the partition's abstract"
puts $out "and the partition's netlist, and compared with the bus plan of the"
puts $out "specification."
puts $out $verdict
puts $out ""

puts $out "Buses"
puts $out "-----"
puts $out ""
set rows {}
foreach {bus prefix} $buses {
  set used {}
  dict for {key entry} $channels {
    if {[lindex $key 1] eq $bus && ![string match "tied*" [lindex $key 0]]} {
      set used [lsort -unique [concat $used [dict get $entry layers]]]
    }
  }
  set total [count $forwarded $bus]
  set good [expr {$total - [count $forwarded "$bus failed"]}]
  set cycles [expr {$total && $good == $total ? "1 ($good pins)" : "1 on $good of $total pins"}]
  lappend rows [list $bus "[width $bus input] in, [width $bus output] out" [dict get $spec $bus layer] [layers $used] $cycles]
}
lappend rows [list $other "[width $other input] in, [width $other output] out" [dict get $spec $other layer] \
  [layers $south_layers] [dict get $spec $other cycles]]
table $out {Bus {Partition pins} {Pin layer} {Wire layers} {Cycles a hop}} $rows {18 16 12 28 26}
puts $out "A hop passes one register when its east pin is driven, through buffers"
puts $out "only, by a register whose D input comes through buffers only from the west"
puts $out "pin that the east pin forwards. The partition's own result leaves from its"
puts $out "launch register and is not counted as a hop."
puts $out ""

puts $out "Channels"
puts $out "--------"
puts $out ""
set rows {}
foreach channel $order {
  foreach {bus prefix} $buses {
    set key [list $channel $bus]
    set names [expr {[dict exists $unused $channel] ? [dict get $unused $channel] : {}}]
    set open [llength [lsearch -all -glob $names ${prefix}_*]]
    if {![dict exists $channels $key] && !$open} continue
    set nets [expr {[dict exists $channels $key] ? [dict get $channels $key nets] : 0}]
    set used [expr {[string match "tied*" $channel] ? "tie cells" : ([dict exists $channels $key] ? [layers [dict get $channels $key layers]] : "-")}]
    lappend rows [list $channel $bus $nets $open $used]
  }
}
table $out {Channel Bus Nets {Open pins} Layers} $rows {28 18 8 10 36}
puts $out "Between partitions the layers are those of the wires inside the channel,"
puts $out "and at the ends of the row all layers of the nets. Open pins are partition"
puts $out "pins that the top leaves unconnected."
puts $out ""

puts $out "Feedthrough pins"
puts $out "----------------"
puts $out ""
puts $out "Each east pin faces the west pin of the same field and bit in the next"
puts $out "partition, at the same height. Coordinates are the partition's own, in um."
puts $out ""
set rows {}
foreach pair [lsort -dictionary -index 0 $pairs] {
  lassign $pair east west
  set register [expr {[dict exists $trace $east] ? [lindex [dict get $trace $east] 2] : "-"}]
  set source [expr {[dict exists $trace $east] ? [lindex [dict get $trace $east] 1] : "-"}]
  lappend rows [list "``$east``" "``$west``" [dict get $pins $east layer] [um [dict get $pins $east y]] \
    "[um [dict get $pins $east x]], [um [dict get $pins $west x]]" "``$register``" \
    [expr {$source eq "-" ? "own result" : "``$source``"}]]
}
table $out {{East pin} {West pin} Layer y {x east, west} {Register behind the east pin} {Its D input from}} $rows {16 16 8 8 12 24 16}
close $out

puts "bus plan: [llength $pairs] feedthrough pin pairs, [dict size $trace] east pins traced, written to $::env(BUS_PLAN_DOC)"
foreach channel $order {
  foreach {bus prefix} $buses {
    set key [list $channel $bus]
    if {![dict exists $channels $key]} continue
    set used [expr {[string match "tied*" $channel] ? "tie cells" : [layers [dict get $channels $key layers]]}]
    puts "bus plan: $channel, $bus: [dict get $channels $key nets] nets, $used"
  }
}
dict for {channel names} $unused {
  puts "bus plan: $channel, open: [llength $names] pins"
}
if {!$routed} {
  lappend failed "the top is not routed, so no wire layer is confirmed"
}
if {[llength $failed]} {
  foreach text [lrange $failed 0 19] {
    puts "bus plan: $text"
  }
  fail "deviations from the plan: [llength $failed]"
}
puts "bus plan: PASS"
