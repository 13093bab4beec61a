lassign $argv top out_dir stitch_log
set netlists [lrange $argv 3 end]
if {$top eq "" || $out_dir eq "" || ![llength $netlists]} {
  puts stderr "usage: scan_chains.tcl TOP OUT_DIR STITCH_LOG NETLIST..."
  exit 2
}

# cells the chain may pass through: pattern, input, output, inverting
set through_cells {
  {^sg13g2_buf_[0-9]+$} A X 0
  {^sg13g2_dlygate[0-9a-z]+_[0-9]+$} A X 0
  {^sg13g2_inv_[0-9]+$} A Y 1
}
set scan_flop_pattern {^sg13g2_sdf}
set plain_flop_pattern {^sg13g2_df}

# parsing

proc tokens {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|[(){}\[\]:;,.=#]} $text
}

proc bare {name} {
  string trimleft $name "\\"
}

proc range_bits {msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits $i
  }
  return $bits
}

# bits of an expression, most significant first; constants become "="
proc expr_bits {module words} {
  global ranges
  if {![llength $words]} {
    return {}
  }
  set first [lindex $words 0]
  if {$first eq "\{"} {
    set bits {}
    set depth 0
    set part {}
    foreach word [lrange $words 1 end-1] {
      if {$word in {"\{" "("}} {incr depth}
      if {$word in {"\}" ")"}} {incr depth -1}
      if {$word eq "," && $depth == 0} {
        lappend bits {*}[expr_bits $module $part]
        set part {}
      } else {
        lappend part $word
      }
    }
    lappend bits {*}[expr_bits $module $part]
    return $bits
  }
  if {[regexp {^([0-9]+)'} $first -> width]} {
    return [lrepeat $width =]
  }
  if {[string is integer -strict $first]} {
    return [lrepeat 32 =]
  }
  set name [bare $first]
  if {[llength $words] == 4 && [lindex $words 1] eq "\["} {
    return [list "$name\[[lindex $words 2]\]"]
  }
  if {[llength $words] == 6 && [lindex $words 1] eq "\[" && [lindex $words 3] eq ":"} {
    return [lmap i [range_bits [lindex $words 2] [lindex $words 4]] {string cat $name "\[$i\]"}]
  }
  if {[llength $words] != 1} {
    error "$module: cannot read the expression [join $words]"
  }
  if {[dict exists $ranges $module $name]} {
    return [lmap i [range_bits {*}[dict get $ranges $module $name]] {string cat $name "\[$i\]"}]
  }
  return [list $name]
}

proc read_netlist {file} {
  global ranges ports instances modules
  set handle [open $file]
  set words [tokens [read $handle]]
  close $handle

  set count [llength $words]
  set index 0
  while {$index < $count} {
    if {[lindex $words $index] ne "module"} {
      incr index
      continue
    }
    set module [bare [lindex $words [incr index]]]
    lappend modules $module
    dict set ranges $module {}
    dict set ports $module {}
    set instances($module) {}
    while {[lindex $words $index] ne ";"} {incr index}
    incr index

    while {[set word [lindex $words $index]] ne "endmodule"} {
      if {$index >= $count} {
        error "$file: $module has no endmodule"
      }
      set statement {}
      set depth 0
      while {1} {
        set word [lindex $words $index]
        incr index
        if {$word in {"(" "\{"}} {incr depth}
        if {$word in {")" "\}"}} {incr depth -1}
        if {$word eq ";" && $depth == 0} break
        lappend statement $word
      }
      read_statement $module $statement
    }
    incr index
  }
}

proc read_statement {module statement} {
  global ranges ports instances
  set kind [lindex $statement 0]
  switch -- $kind {
    input - output - inout - wire - tri - supply0 - supply1 {
      set rest [lrange $statement 1 end]
      if {[lindex $rest 0] in {wire logic reg}} {
        set rest [lrange $rest 1 end]
      }
      set range {}
      if {[lindex $rest 0] eq "\["} {
        set range [list [lindex $rest 1] [lindex $rest 3]]
        set rest [lrange $rest 5 end]
      }
      foreach name $rest {
        if {$name eq ","} continue
        set name [bare $name]
        if {[llength $range]} {
          dict set ranges $module $name $range
        }
        if {$kind in {input output inout}} {
          dict set ports $module $name $kind
        }
      }
    }
    assign {
      set equals [lsearch -exact $statement =]
      set left [expr_bits $module [lrange $statement 1 [expr {$equals - 1}]]]
      set right [expr_bits $module [lrange $statement [expr {$equals + 1}] end]]
      foreach to $left from $right {
        lappend instances($module) [list =assign {} [dict create A $from X $to]]
      }
    }
    default {
      set rest [lrange $statement 1 end]
      if {[lindex $rest 0] eq "#"} {
        set depth 0
        set skip 1
        foreach word [lrange $rest 1 end] {
          incr skip
          if {$word eq "("} {incr depth}
          if {$word eq ")"} {incr depth -1}
          if {$depth == 0} break
        }
        set rest [lrange $rest $skip end]
      }
      set name [bare [lindex $rest 0]]
      set body [lrange $rest 2 end-1]
      set pins {}
      set depth 0
      set pin ""
      set value {}
      foreach word $body {
        if {$depth == 0 && $word eq "."} continue
        if {$depth == 0 && $word eq ","} continue
        if {$depth == 0 && $pin eq ""} {
          set pin [bare $word]
          continue
        }
        if {$word eq "("} {
          incr depth
          if {$depth == 1} continue
        }
        if {$word eq ")"} {
          incr depth -1
          if {$depth == 0} {
            dict set pins $pin $value
            set pin ""
            set value {}
            continue
          }
        }
        lappend value $word
      }
      lappend instances($module) [list $kind $name $pins]
    }
  }
}

# index: net -> {instance pin} of each pin bit of each instance
proc index_module {module} {
  global instances ranges pin_nets net_pins
  set net_pins($module) {}
  set position 0
  foreach instance $instances($module) {
    lassign $instance cell name pins
    foreach {pin value} $pins {
      if {$cell eq "=assign"} {
        set bits [list $value]
      } else {
        set bits [expr_bits $module $value]
      }
      if {[dict exists $ranges $cell $pin]} {
        set keys [lmap i [range_bits {*}[dict get $ranges $cell $pin]] {string cat $pin "\[$i\]"}]
      } elseif {[llength $bits] == 1} {
        set keys [list $pin]
      } else {
        set keys [lmap i [range_bits [expr {[llength $bits] - 1}] 0] {string cat $pin "\[$i\]"}]
      }
      foreach key $keys bit $bits {
        if {$bit eq "" || $bit eq "="} continue
        dict set pin_nets($module) $position $key $bit
        dict lappend net_pins($module) $bit [list $position $key]
      }
    }
    incr position
  }
}

proc through {cell} {
  global through_cells
  foreach {pattern input output inverting} $through_cells {
    if {[regexp $pattern $cell]} {
      return [list $input $output $inverting]
    }
  }
  if {$cell eq "=assign"} {
    return {A X 0}
  }
  return {}
}

# the next chain element after a net: a scan flop's scan input, a chain
# input of a sub-module, or a scan_out port, through buffers and inverters
proc next_element {module net} {
  global instances net_pins pin_nets ports scan_flop_pattern
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    if {[regexp {^scan_out(\[[0-9]+\])?$} $current] && [dict exists $ports $module [regsub {\[.*} $current ""]]} {
      lappend found [list port $current $parity]
    }
    if {![dict exists $net_pins($module) $current]} continue
    foreach load [dict get $net_pins($module) $current] {
      lassign $load position pin
      set cell [lindex $instances($module) $position 0]
      if {[regexp $scan_flop_pattern $cell] && $pin eq "SCD"} {
        lappend found [list flop $position $parity]
      } elseif {[info exists pin_nets($cell)] && [regexp {^scan_in(\[[0-9]+\])?$} $pin]} {
        lappend found [list block $position $parity $pin]
      } elseif {[llength [set path [through $cell]]]} {
        lassign $path input output inverting
        if {$pin ne $input || ![dict exists $pin_nets($module) $position $output]} continue
        set driven [dict get $pin_nets($module) $position $output]
        if {![dict exists $seen $driven]} {
          dict set seen $driven 1
          lappend queue [list $driven [expr {$parity ^ $inverting}]]
        }
      }
    }
  }
  return $found
}

# walks one chain of a module from an input port bit; returns the length,
# the module's own flops, the parity, the end port and the flop names
proc walk {module start} {
  global instances pin_nets walked
  if {[info exists walked($module,$start)]} {
    return $walked($module,$start)
  }
  set net $start
  set length 0
  set own 0
  set parity 0
  set names {}
  set visited [dict create]
  while {1} {
    set found [next_element $module $net]
    if {[llength $found] == 0} {
      error "$module: chain from $start ends at net $net after $length flops"
    }
    if {[llength $found] > 1} {
      error "$module: chain from $start forks at net $net after $length flops"
    }
    lassign [lindex $found 0] kind target step_parity block_pin
    set parity [expr {$parity ^ $step_parity}]
    switch $kind {
      port {
        set walked($module,$start) [list $length $own $parity $target $names]
        return $walked($module,$start)
      }
      flop {
        if {[dict exists $visited $target]} {
          error "$module: chain from $start loops at [lindex $instances($module) $target 1]"
        }
        dict set visited $target 1
        incr length
        incr own
        lappend names [lindex $instances($module) $target 1]
        if {![dict exists $pin_nets($module) $target Q]} {
          error "$module: [lindex $instances($module) $target 1] has no Q net"
        }
        set net [dict get $pin_nets($module) $target Q]
      }
      block {
        lassign [lindex $instances($module) $target] cell name
        lassign [walk $cell $block_pin] inner_length - inner_parity inner_end inner_names
        incr length $inner_length
        set parity [expr {$parity ^ $inner_parity}]
        lappend names {*}[lmap inner $inner_names {string cat $name / $inner}]
        if {![dict exists $pin_nets($module) $target $inner_end]} {
          error "$module: $name.$inner_end is not connected"
        }
        set net [dict get $pin_nets($module) $target $inner_end]
      }
    }
  }
}

# flops of a module and its sub-modules
proc flop_count {module pattern} {
  global instances pin_nets
  set count 0
  foreach instance $instances($module) {
    set cell [lindex $instance 0]
    if {[regexp $pattern $cell]} {
      incr count
    } elseif {[info exists pin_nets($cell)]} {
      incr count [flop_count $cell $pattern]
    }
  }
  return $count
}

# run

set ranges [dict create]
set ports [dict create]
set modules {}
foreach netlist $netlists {
  read_netlist $netlist
}
if {$top ni $modules} {
  puts "scan chains: FAIL, no module $top in $netlists"
  exit 1
}
foreach module $modules {
  index_module $module
}

set expected [dict create]
if {$stitch_log ne "-"} {
  set handle [open $stitch_log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^scan chain ([0-9]+): ([0-9]+) flops} $line -> chain flops]} {
      dict set expected $chain $flops
    }
  }
  close $handle
  if {![dict size $expected]} {
    puts "scan chains: FAIL, no chain lengths in $stitch_log"
    exit 1
  }
}

if {![dict exists $ranges $top scan_in]} {
  puts "scan chains: FAIL, $top has no scan_in bus"
  exit 1
}
set chains [llength [range_bits {*}[dict get $ranges $top scan_in]]]
set failures 0
set total 0
set lengths {}
set inverts {}
file mkdir $out_dir
set listing [open [file join $out_dir chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {walk $top "scan_in\[$chain\]"} result]} {
    puts "scan chain $chain: FAIL, $result"
    incr failures
    lappend lengths 0
    lappend inverts 0
    continue
  }
  lassign $result length own parity end names
  lappend lengths $length
  lappend inverts $parity
  incr total $length
  set note ""
  if {$end ne "scan_out\[$chain\]"} {
    set note ", FAIL: ends on $end"
    incr failures
  } elseif {[dict exists $expected $chain] && [dict get $expected $chain] != $own} {
    set note ", FAIL: the stitch reported [dict get $expected $chain]"
    incr failures
  }
  puts "scan chain $chain: $length flops ($own in $top), [expr {$parity ? "inverting" : "non-inverting"}]$note"
  puts $listing "chain $chain $length"
  foreach name $names {
    puts $listing "  $name"
  }
}
close $listing

set scan_flops [flop_count $top $scan_flop_pattern]
set plain_flops [flop_count $top $plain_flop_pattern]
if {$failures == 0 && $total != $scan_flops} {
  puts "scan chains: FAIL, [expr {$scan_flops - $total}] of $scan_flops scan flops on no chain"
  incr failures
}
if {$plain_flops} {
  puts "scan chains: FAIL, $plain_flops flops without scan"
  incr failures
}

set handle [open [file join $out_dir scan_chains.svh] w]
puts $handle "localparam int SCAN_CHAINS = $chains;"
puts $handle "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit SCAN_INVERT \[SCAN_CHAINS\] = '{[join $inverts {, }]};"
if {[string match irf_top* $top]} {
  puts $handle "`define SCAN_TOP"
}
close $handle

if {$failures} {
  puts "scan chains: FAIL"
  exit 1
}
puts "scan chains: $chains chains, $total of $scan_flops scan flops"
