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

# Flops named by scan_end_exclude are clocked apart from the rest, and
# neither start nor end a chain, where a scan port's budget would count
# from their clock.
proc can_start_chain {inst} {
  if {[info exists ::scan_end_exclude]} {
    foreach pattern $::scan_end_exclude {
      if {[string match $pattern [$inst getName]]} {
        return 0
      }
    }
  }
  return 1
}

# A chain may not end on a synchronizer's first stage, which has its data
# input tied high and must feed nothing but the next stage. Nor may it end on
# a flop that already drives a port, which scan_out would then share.
proc can_end_chain {inst} {
  if {![can_start_chain $inst]} {
    return 0
  }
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

# Flops held in a stripe whose group name matches scan_stripe_pattern (with
# the stripe's number as its first match) are chained stripe by stripe, each
# stripe along its length and the next one back, so that nearly every link
# stays under one clock gate. The other flops go first, from east to west, so
# that they reach the stripes from their nearest neighbours, and the whole
# order is cut into equal chains.
set flops {}
set striped {}
foreach inst [$block getInsts] {
  if {[string match $scan_pattern [[$inst getMaster] getName]]} {
    set group [$inst getGroup]
    if {[info exists scan_stripe_pattern] && $group ne "NULL"
        && [regexp $scan_stripe_pattern [$group getName] -> stripe]} {
      lappend striped [list $inst [scan $stripe %d] [lindex [instance_center $inst] 0]]
    } else {
      lappend flops [list $inst {*}[instance_center $inst]]
    }
  }
}
if {[llength $flops] + [llength $striped] < $scan_chains} {
  error "only [expr {[llength $flops] + [llength $striped]}] scan flops"
}
if {[llength $striped]} {
  set column [expr {round($scan_column_width * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {-$x / $column}]
    lappend keyed [list $distance [expr {$distance % 2 ? -$y : $y}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set position 0
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $striped]] {
    lassign $flop inst stripe x
    dict lappend by_stripe $stripe $inst
  }
  foreach stripe [lsort -integer [dict keys $by_stripe]] {
    set members [dict get $by_stripe $stripe]
    if {$position % 2} {
      set members [lreverse $members]
    }
    set ordered [concat $ordered $members]
    incr position
  }
  set chains {}
  set per_chain [expr {int(ceil([llength $ordered] / double($scan_chains)))}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    for {set last [expr {[llength $members] - 1}]} {$last > 0 && ![can_end_chain [lindex $members $last]]} {incr last -1} {}
    lappend chains [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
} else {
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
    for {set first 0} {$first < [llength $ordered] - 1 && ![can_start_chain [lindex $ordered $first]]} {incr first} {}
    set ordered [concat [list [lindex $ordered $first]] [lreplace $ordered $first $first]]
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && ![can_end_chain [lindex $ordered $last]]} {incr last -1} {}
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lset chains $chain $ordered
  }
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
