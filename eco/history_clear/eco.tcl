# Release 1.4 on the routed 108 MHz top: CFG_CLEAR (packet type 7) asks for
# a history clear. Only spare cells of the base are used, every cell keeps
# its master and place, fill included, and only the nets whose pins change
# are routed again.
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load_corners.tcl]
source [file join $flow_dir $block_name route.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

set touched {}
set used {}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# a register of the RTL, by the name synthesis gives it
proc register {name} {
  foreach inst [$::block getInsts] {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} base
    if {$base eq $name} {
      if {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        return $inst
      }
    }
  }
  error "eco: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {hypot($ax - $bx, $ay - $by) / $::dbu}
}

proc repeater_out {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return [list [pin_net $inst X] 0]
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return [list [pin_net $inst Y] 1]
  }
  return {}
}

# wiring on TopMetal1 or TopMetal2, which the ECO must leave alone
proc on_top_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne "" && [string match TopMetal* [$layer getName]]} {
      return 1
    }
  }
  return 0
}

# The copies of a signal: its net and every net behind buffers and inverter
# pairs on it, with the polarity of each.
proc copies {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set out [repeater_out [$iterm getInst]]
    if {[llength $out]} {
      lassign $out next flips
      lappend found {*}[copies $next [expr {$inverted ^ $flips}]]
    }
  }
  return $found
}

# The true copy of a signal nearest a point that has a load to spare and no
# top-metal wiring.
proc source_near {net point} {
  set best NULL
  set best_distance 0
  foreach copy [copies $net] {
    lassign $copy candidate inverted
    if {$inverted || [loads_of $candidate] >= $::max_fanout || [on_top_metal $candidate]} {
      continue
    }
    set driver [driver_of $candidate]
    if {$driver eq "NULL"} {
      continue
    }
    set reach [distance [center [$driver getInst]] $point]
    foreach iterm [$candidate getITerms] {
      set reach [expr {min($reach, [distance [center [$iterm getInst]] $point])}]
    }
    if {$best eq "NULL" || $reach < $best_distance} {
      set best $candidate
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco: no copy of [$net getName] free near ([lmap v $point {expr {$v / $::dbu}}])"
  }
  return $best
}

# spares
# A spare is free while every input is on its group's ties.
proc free_spare {inst} {
  if {[lsearch -exact $::used $inst] >= 0} {
    return 0
  }
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && $pin ne "D"} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || ![string match ${group}_tie* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_near {kind point} {
  set best NULL
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}\$" [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set reach [distance [center $inst] $point]
    if {$best eq "NULL" || $reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $kind spare"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  puts [format "eco: %s for %s, %.1f um from the logic it joins" [$best getName] $::purpose $best_distance]
  return $best
}

# a spare gate on the given inputs, driving a new net; inputs left out
# stay on the group's tie
proc gate {kind name point connections} {
  set ::purpose $name
  set inst [spare_near $kind $point]
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} continue}] 0]
  set net [odb::dbNet_create $::block eco_$name]
  $output connect $net
  touch $net
  return $net
}

# a spare flop on a new next state; its output net is its scan link, which
# the new loads join
proc flop {name point next} {
  set ::purpose $name
  set inst [spare_near flop $point]
  attach $inst D $next
  set net [pin_net $inst Q]
  touch $net
  return $net
}

# logic of release 1.3
set decoder_point [center [register u_packet_decoder.header_step\[0\]]]
set packet_valid [pin_net [register u_input_register.packet_valid] Q]
foreach bit {13 14 15} {
  set word($bit) [pin_net [register u_input_register.packet_word\[$bit\]] Q]
}
foreach bit {0 1 2} {
  set step($bit) [pin_net [register u_packet_decoder.header_step\[$bit\]] Q]
}
set header_accepted [source_near [pin_net [register u_packet_decoder.header_accepted] Q] $decoder_point]
set sweep_first [source_near [pin_net [register u_crossbar.lane_first] Q] $decoder_point]
puts "eco: header_accepted from [$header_accepted getName], crossbar_first from [$sweep_first getName]"

# The rejection is decided in the west and carried to the error register in
# the east strip by repeaters. The new term goes in ahead of the first one.
set net [pin_net [register u_packet_decoder.error] D]
set inverted 0
while {1} {
  set driver [driver_of $net]
  set out [repeater_out [$driver getInst]]
  if {![llength $out]} {
    break
  }
  set first_repeater [$driver getInst]
  set inverted [expr {$inverted ^ [lindex $out 1]}]
  set net [pin_net $first_repeater A]
}
if {$inverted} {
  error "eco: the rejection reaches the error register inverted"
}
set rejected $net
set rejected_point [center [[driver_of $rejected] getInst]]
puts "eco: rejection on [$rejected getName], first repeater [$first_repeater getName]"

# The standby clear reaches the first partition through repeaters from the
# east strip. The history clear joins it at the pin.
set partition_pin [[inst_named u_carrier0] findITerm cfg_in_clear]
set standby_clear [$partition_pin getNet]
set pin_box [$partition_pin getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
puts "eco: standby clear into u_carrier0 on [$standby_clear getName]"

# clear request
# The global router gets no room on the top metals, so that the changed
# nets keep to Metal5 and below and the top-metal masks stay as the base has
# them. Narrowing the layers instead made the router take up neighbours.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  if {[string match TopMetal* $layer]} {
    set adjustment 1.0
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set valid_63 [gate and2 clear_valid_63 $decoder_point [list A $packet_valid B $word(15)]]
set bits_62_61 [gate and2 clear_bits_62_61 $decoder_point [list A $word(14) B $word(13)]]
set type_clear [gate and2 clear_type $decoder_point [list A $valid_63 B $bits_62_61]]
set step_01 [gate or2 clear_step_01 $decoder_point [list A $step(0) B $step(1)]]
set in_header [gate or2 clear_in_header $decoder_point [list A $step_01 B $step(2)]]
set clear_request [gate mux2 clear_request $decoder_point [list A0 $type_clear S $in_header]]

# no rejection for a clear request
set no_error [gate mux2 clear_no_error $rejected_point [list A0 $rejected S $clear_request]]
attach $first_repeater A $no_error

# pending, armed, launch
set pending_kept [gate mux2 clear_pending_kept $decoder_point [list S $header_accepted]]
set pending_next [gate or2 clear_pending_next $decoder_point [list A $clear_request B $pending_kept]]
set pending [flop clear_pending $decoder_point $pending_next]
attach [[driver_of $pending_kept] getInst] A0 $pending

set armed_kept [gate mux2 clear_armed_kept $decoder_point [list S $sweep_first]]
set armed_next [gate mux2 clear_armed_next $decoder_point [list A0 $armed_kept A1 $pending S $header_accepted]]
set armed [flop clear_armed $decoder_point $armed_next]
attach [[driver_of $armed_kept] getInst] A0 $armed

set launch_next [gate and2 clear_launch_next $decoder_point [list A $armed B $sweep_first]]
set launch [flop clear_launch $decoder_point $launch_next]
set history_clear [flop history_clear $pin_point $launch]

# into the partition with the standby clear
set ::purpose clear_into_partition
set joined [spare_near or2 $pin_point]
set joined_net [odb::dbNet_create $block eco_clear_into_partition]
foreach iterm [$standby_clear getITerms] {
  if {![$iterm isOutputSignal]} {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $joined_net
  }
}
touch $standby_clear
touch $joined_net
attach $joined A $standby_clear
attach $joined B $history_clear
[lindex [lmap iterm [$joined getITerms] {if {[$iterm isOutputSignal]} {set iterm} continue}] 0] connect $joined_net

# used spares stay kept from repair
foreach inst $used {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $used] spare cells used"

# routing
# Only the nets whose pins changed lose their wires and are routed again.
set signals {}
foreach net $touched {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signals $net
  }
}
foreach net $signals {
  if {[on_top_metal $net]} {
    puts "eco: [$net getName] has top-metal wiring and is routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $signals] nets routed again"
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
run_hook routed
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
puts "antenna violations: [ant::antenna_violation_count]"

# the new paths, on placement estimates
estimate_parasitics -placement
report_checks -through [get_nets eco_*] -group_path_count 5 -format end
report_checks -through [get_nets eco_*] -path_delay min -group_path_count 5 -format end

source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
