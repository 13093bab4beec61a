# Chains are stitched by place. The flops are split at the median x, one chain
# a side, and each chain leaves the south middle along the lower half of the
# band and comes back along the upper half, column by column, so that both
# its ends lie near the scan pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_pattern [regsub -all {\\[0-9]} [lindex $scan_swap 1] *]

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# A chain may not end on a synchronizer's first stage, which has its data
# input tied high and must feed nothing but the next stage. Nor may it end on
# a flop that already drives a port, which scan_out would then share.
proc can_end_chain {inst} {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [llength [$q_net getBTerms]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_pattern [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[instance_center $inst]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
set y_middle [lindex $ys [expr {[llength $ys] / 2}]]
set by_x [lsort -integer -index 1 $flops]
set x_middle [lindex $by_x [expr {[llength $by_x] / 2}] 1]
set column [expr {round($scan_column_width * $dbu)}]

# order key: half, column counted from the middle outward on the way out and
# inward on the way back, and y alternating from column to column
set chains [lrepeat $scan_chains {}]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set distance [expr {abs($x - $x_middle) / $column}]
    if {$y < $y_middle} {
      set key [list 0 $distance [expr {$distance % 2 ? -$y : $y}]]
    } else {
      set key [list 1 [expr {-$distance}] [expr {$distance % 2 ? $y : -$y}]]
    }
    lappend keyed [list {*}$key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
  for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && ![can_end_chain [lindex $ordered $last]]} {incr last -1} {}
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  lset chains $chain $ordered
}

# links
# The last Q of a chain drives its scan_out port, whose tie cell goes.
set scan_enable [port_net scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set link 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm $scan_in_pin] connect $previous
    [$inst findITerm $scan_enable_pin] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_${chain}_$link]
      $q connect $previous
    }
    incr link
  }

  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
