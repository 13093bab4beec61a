# Release 1.2 on the routed release 1.1 top: CFG_CONTROL bits 4 to 1 leave
# chosen carriers out of the sum. The start cells stay where they are, the
# new cells are legalized around them, and only the nets that the change
# touches are routed again.
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load_corners.tcl]
source [file join $flow_dir $block_name route.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# helpers
set added {}
set removed {}
set touched {}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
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

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# a new cell, placed beside a reference cell until legalization
proc new_cell {master name near connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  lappend ::added $inst
  return $inst
}

# whether a net carries a source unchanged
# The walk passes buffers and pairs of inverters, which timing repair
# strings on long nets as well (release 1.5's base has a pair on the way to
# header_enable, and the base of the freshness fix one on a packet word bit).
proc carries {net source} {
  set inverted 0
  while {$net ne $source} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return [expr {!$inverted}]
}

# the net of a source as it reaches a register's next-state gate, which may
# be a buffered copy near the register
proc source_near {flop source} {
  set next [[driver_of [pin_net $flop D]] getInst]
  foreach iterm [$next getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [carries [$iterm getNet] $source]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$source getName] does not reach [$flop getName]"
}

# fanout
# Liberty allows eight loads on a pin. A new load goes on the nearest copy
# of its signal (the signal's net or a net behind buffers on it) that has a
# load to spare.
set max_fanout 8

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return inverter
  }
  return other
}

proc repeater_out {inst} {
  pin_net $inst [expr {[repeater_kind $inst] eq "inverter" ? "Y" : "X"}]
}

# the nets that carry a signal unchanged: up through buffers and inverters
# to its source, then down again, keeping those of the signal's polarity
proc copies_of {net} {
  set polarity 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [repeater_kind [$driver getInst]] eq "other"} {
      break
    }
    if {[repeater_kind [$driver getInst]] eq "inverter"} {
      set polarity [expr {!$polarity}]
    }
    set net [pin_net [$driver getInst] A]
  }
  set copies {}
  set queue [list $net $polarity]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[$iterm isInputSignal] && $kind ne "other"} {
        lappend queue [repeater_out $inst] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      }
    }
  }
  return $copies
}

proc distance {net inst} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc nearest_spare {copies inst} {
  set best NULL
  set best_distance 1e13
  foreach copy $copies {
    if {[loads_of $copy] >= $::max_fanout} {
      continue
    }
    set d [distance $copy $inst]
    if {$d < $best_distance} {
      set best $copy
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Loads are joined once the new cells are legalized, so that each takes the
# copy nearest to where its cell landed. A copy further than
# fanout_reach from the load feeds a new buffer beside it, which the loads
# that follow can share.
set deferred {}
proc attach_load {inst pin net} {
  lappend ::deferred [list load $inst $pin $net]
}

set fanout_reach 100.0
set fanout_buffers 0
# A copy that the ECO's moves left without a load takes the next one, so
# that no repeater of the base is left driving nothing (release 1.5's base
# had a second inverter on a carrier's present term).
proc join_load {inst pin net} {
  set copies [copies_of $net]
  set orphans [lmap copy $copies {expr {[loads_of $copy] == 0 && [driver_of $copy] ne "NULL" ? $copy : [continue]}}]
  if {[llength $orphans]} {
    set copies $orphans
  }
  lassign [nearest_spare $copies $inst] copy copy_distance
  if {$copy eq "NULL"} {
    error "eco: no copy of [$net getName] can take a load for [$inst getName]/$pin"
  }
  if {$copy_distance > $::fanout_reach * $::dbu} {
    set source $copy
    set copy [new_net "eco_fanout_net_$::fanout_buffers"]
    new_cell sg13g2_buf_2 "eco_fanout_$::fanout_buffers" $inst [list A $source X $copy]
    incr ::fanout_buffers
  }
  attach $inst $pin $copy
}

# clock
# Each group of new registers gets a leaf of its own, on the spare load of
# the parent of its reference register's leaf. Loads added to the existing
# leaves made those leaves up to 70 ps later and moved their registers away
# from the registers that they exchange data with.
# The new leaf is a copy of its reference leaf's buffer, so that the parent
# carries no more than another sibling. On release 1.5's tree the east
# parent is a sg13g2_buf_4, and a sg13g2_buf_16 leaf (16 fF of input) made
# its sibling leaves 34 ps later at the slow corner.
proc new_leaf {name near} {
  set leaf [pin_net $near CLK]
  set leaf_buffer [[driver_of $leaf] getInst]
  set parent [pin_net $leaf_buffer A]
  if {[loads_of $parent] >= $::max_fanout} {
    error "eco: the parent of [$leaf getName] has no load to spare"
  }
  set net [new_net "clknet_eco_$name"]
  $net setSigType [$leaf getSigType]
  set master [[$leaf_buffer getMaster] getName]
  new_cell $master "clkbuf_eco_$name" $leaf_buffer [list A $parent X $net]
  puts "eco: leaf clknet_eco_$name ($master) beside [$leaf getName], from [$parent getName]"
  return $net
}

# start cells
# Every start cell is locked, so that legalization moves only the new ones.
# Fill is taken out for the new cells and put back at the end.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}
puts "eco: [llength $start_cells] start cells locked"
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets and cells of release 1.1
set pending_anchor [inst_named {u_config_registers.pending_enable$_DFFE_PP1P_}]
set header_anchor [inst_named {u_config_registers.header_enable$_DFFE_PP1P_}]
set sweep_anchor [inst_named {u_config_registers.cfg_enable$_DFFE_PP1P_}]
set combiner_anchor [inst_named {u_combiner.first_delay[11]$_DFF_PP0_}]
set header_accepted [source_near $header_anchor [net_named u_packet_decoder.header_accepted]]
set read_first [source_near $sweep_anchor [net_named u_sweep_control.read_first]]
set bin0_near_capture [net_named {u_combiner.first_delay[11]}]

# The control write is decoded for the enable bit alone. Its complement is
# the NAND3 output among the inputs of the enable's pending register.
set control_write_n NULL
set enable_next [[driver_of [pin_net $pending_anchor D]] getInst]
foreach iterm [$enable_next getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [driver_of [$iterm getNet]]
  if {$source ne "NULL" && [string match sg13g2_nand3_* [[[$source getInst] getMaster] getName]]} {
    set nand [$source getInst]
    foreach input {A B C} {
      if {[carries [pin_net $nand $input] [net_named {u_input_register.packet_word[14]}]]} {
        set control_write_n [$iterm getNet]
      }
    }
  }
}
if {$control_write_n eq "NULL"} {
  error "eco: no control write decode at [$pending_anchor getName]"
}
puts "eco: control write (low) on [$control_write_n getName]"

# mask bus repeaters
# The sweep copies sit with the configuration registers in the west top and
# the combiner's copies at the east end. Each bit crosses the die with a
# repeater beside each of those that carry the crossbar's bin 0 flag.
set crossing_repeaters {}
set net [pin_net [inst_named {u_combiner.first_delay[0]$_DFF_PP0_}] D]
while 1 {
  set driver [driver_of $net]
  set repeater [$driver getInst]
  if {[string match *DFF* [$repeater getName]]} {
    break
  }
  set master [[$repeater getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    error "eco: the bin 0 flag crosses through $master"
  }
  set crossing_repeaters [linsert $crossing_repeaters 0 $repeater]
  set net [pin_net $repeater A]
}
puts "eco: [llength $crossing_repeaters] repeaters carry the bin 0 flag across"

proc cross_die {bit net} {
  set stage 0
  foreach repeater $::crossing_repeaters {
    set out [new_net "u_config_registers.cfg_exclude_${bit}_stage_$stage"]
    new_cell sg13g2_buf_4 "u_config_registers.cfg_exclude_${bit}_repeater_$stage" $repeater \
      [list A $net X $out]
    set net $out
    incr stage
  }
  return $net
}

# mask registers
# Pending, header and sweep copies as for the other configuration registers,
# and a fourth copy at the combiner, taken as bin 0 nears the capture stage.
proc mask_register {base bit next hold_select data near leaf} {
  set register [format {%s\[%d\]} $base $bit]
  set q [new_net $register]
  set d [new_net "${base}_${bit}_next"]
  set flop [new_cell sg13g2_sdfrbpq_1 "$register\$_DFFE_PP0P_" [[driver_of $leaf] getInst] \
    [list D $d Q $q CLK $leaf]]
  attach_load $flop RESET_B [pin_net $near RESET_B]
  attach_load $flop SCE [pin_net $near SCE]
  set select [new_cell sg13g2_mux2_1 "${base}_${bit}_select" $flop [list X $d]]
  if {$hold_select} {
    attach_load $select A0 $data
    attach $select A1 $q
  } else {
    attach $select A0 $q
    attach_load $select A1 $data
  }
  attach_load $select S $next
  return $flop
}

set control_leaf [new_leaf control $pending_anchor]
set sweep_leaf [new_leaf sweep $sweep_anchor]
set combiner_leaf [new_leaf combiner $combiner_anchor]
set control_flops {}
set combiner_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set value [net_named "u_input_register.packet_word\[[expr {$bit + 1}]\]"]
  set pending [mask_register u_config_registers.pending_exclude $bit $control_write_n 1 $value \
    $pending_anchor $control_leaf]
  set header [mask_register u_config_registers.header_exclude $bit $header_accepted 0 \
    [pin_net $pending Q] $header_anchor $control_leaf]
  set sweep [mask_register u_config_registers.cfg_exclude $bit $read_first 0 \
    [pin_net $header Q] $sweep_anchor $sweep_leaf]
  set sum [mask_register u_combiner.sum_exclude $bit $bin0_near_capture 0 \
    [cross_die $bit [pin_net $sweep Q]] $combiner_anchor $combiner_leaf]
  lappend control_flops $pending $header $sweep
  lappend combiner_flops $sum
}

# sum inputs
# Each value bit is gated by its carrier's present term, and the one gate
# feeds both the adder and the value output register. The adder's gate
# takes the present term less the exclusion, and the output register gets
# a gate of its own with the present term as it was.
set excluded_terms {}
for {set bit 0} {$bit < 48} {incr bit} {
  set carrier [expr {$bit / 12}]
  set value [net_named "u_combiner.value_captured\[$bit\]"]
  set output_flop [inst_named "u_combiner.value_summed\[$bit\]\$_DFF_PP0_"]
  set gates {}
  foreach iterm [$value getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend gates $iterm
    }
  }
  if {[llength $gates] != 1} {
    error "eco: value bit $bit has [llength $gates] gates"
  }
  set gate [[lindex $gates 0] getInst]
  set gate_master [[$gate getMaster] getName]
  set value_pin [[[lindex $gates 0] getMTerm] getName]
  set term_pin [expr {$value_pin eq "A" ? "B" : "A"}]
  set term [pin_net $gate $term_pin]
  if {![regexp {^sg13g2_(n?and)2_[0-9]+$} $gate_master -> kind]} {
    error "eco: value bit $bit is gated by $gate_master"
  }

  # the present term less the exclusion, one gate for each net of the term
  set term_gate NULL
  if {![dict exists $excluded_terms [$term getName]]} {
    set excluded [new_net "u_combiner.sum_term_$bit"]
    set term_gate [new_cell sg13g2_nor2b_1 "u_combiner.sum_term_${bit}_gate" [[driver_of $term] getInst] \
      [list A [pin_net [lindex $combiner_flops $carrier] Q] Y $excluded]]
    dict set excluded_terms [$term getName] [list $carrier $excluded]
  }
  lassign [dict get $excluded_terms [$term getName]] term_carrier excluded
  if {$term_carrier != $carrier} {
    error "eco: present term [$term getName] serves carriers $term_carrier and $carrier"
  }
  attach $gate $term_pin $excluded
  if {$term_gate ne "NULL"} {
    attach_load $term_gate B_N $term
  }

  # the output register's own gate: a NAND2 into the inverter that drives D
  # alone, or else an AND2 into D
  set output_net [pin_net $output_flop D]
  set output_driver [[driver_of $output_net] getInst]
  set inverted [expr {[string match sg13g2_inv_* [[$output_driver getMaster] getName]]
                      && [pin_net $output_driver A] eq [pin_net $gate Y]}]
  if {$output_driver ne $gate && !$inverted} {
    error "eco: value bit $bit reaches its output register through [$output_driver getName]"
  }
  set present [new_net "u_combiner.value_present_$bit"]
  if {$inverted && [llength [$output_net getITerms]] == 2} {
    set output_gate [new_cell sg13g2_nand2_1 "u_combiner.value_present_${bit}_gate" $output_driver \
      [list A $value Y $present]]
    attach $output_driver A $present
  } else {
    set output_gate [new_cell sg13g2_and2_1 "u_combiner.value_present_${bit}_gate" $output_flop \
      [list A $value X $present]]
    attach $output_flop D $present
  }
  attach_load $output_gate B $term
}
puts "eco: [dict size $excluded_terms] present terms gated"

# scan
# The configuration copies follow the enable's pending register in its
# chain, and the combiner's copies follow the bin 0 record's stage 11.
proc chain_after {anchor flops} {
  set q [pin_net $anchor Q]
  set next NULL
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq "NULL"} {
    error "eco: [$anchor getName] feeds no scan input"
  }
  set previous $q
  foreach flop $flops {
    attach $flop SCD $previous
    set previous [pin_net $flop Q]
  }
  attach [$next getInst] SCD $previous
}
chain_after $pending_anchor $control_flops
chain_after $combiner_anchor $combiner_flops

# chains from the scan inputs to the scan outputs, through buffers, delay
# cells and inverters
proc chain_step {net end} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $end} {
      return $end
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend queue [pin_net $inst [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: a scan chain branches to [llength $found] flops"
  }
  return [lindex $found 0]
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  while 1 {
    set next [chain_step $net $end]
    if {$next eq $end} {
      return $flops
    }
    incr flops
    if {$flops > 100000} {
      error "eco: scan chain $chain does not end"
    }
    set net [pin_net $next Q]
  }
}

# legalization
set wanted {}
foreach inst $added {
  dict set wanted $inst [$inst getLocation]
}
detailed_placement
set far 0
foreach inst $added {
  lassign [dict get $wanted $inst] x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$moved > 20.0} {
    puts [format "eco: %s placed %.1f um from %s" [$inst getName] $moved [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]]
    incr far
  }
}
puts "eco: $far new cells placed more than 20 um from their reference cells"

# loads where the cells landed, then the fanout buffers legalized with every
# other cell held
foreach item $deferred {
  join_load {*}[lrange $item 1 end]
}
set held {}
foreach inst [dict keys $wanted] {
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: $fanout_buffers fanout buffers"
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $added] cells added"

# routing
# Wires of every net whose pins changed are taken up and routed again.
set touched_signals {}
foreach net $touched {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend touched_signals $net
  }
}
foreach net $touched_signals {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_signals] nets routed again"
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
run_hook routed

for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
  set antennas [ant::antenna_violation_count]
  puts "antenna violations: $antennas"
  if {!$antennas} {
    break
  }
  repair_antennas $route_diode -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  run_hook routed
}

# chain lengths for the scan check
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "scan chain $chain: [trace_chain $chain] flops"
}

# fill
filler_placement $route_fillers
global_connect
check_placement -verbose

source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
