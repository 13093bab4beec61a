# Hold slack of every endpoint that the sign-off timed, on this flow's own
# extraction, against the sign-off's figure: the difference on which the
# hold repair margins rest.
set tsv $::env(HOLD_SIGNOFF_TSV)
if {![file readable $tsv]} {
  puts "hold compare: FAIL, missing sign-off table $tsv"
  exit 1
}

read_db $::env(HOLD_DB)
read_liberty $::env(CELL_LIB_FAST)
foreach lib $::env(MACRO_LIB_FAST) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# endpoints
set signoff {}
set channel [open $tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {slack min hold}} {
    continue
  }
  set pin [lindex $fields 5]
  set slack [lindex $fields 4]
  if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
    dict set signoff $pin $slack
  }
}
close $channel
if {![dict size $signoff]} {
  puts "hold compare: FAIL, no hold slack in $tsv"
  exit 1
}

# differences by the flow's own slack
set bins {0.2 0.3 1000}
set differences [dict create]
dict for {name slack} $signoff {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold compare: FAIL, no pin $name in the database"
    exit 1
  }
  set own [get_property $pin slack_min]
  foreach bin $bins {
    if {$own < $bin} {
      dict lappend differences $bin [expr {$slack - $own}]
    }
  }
}
foreach bin $bins {
  set values [lsort -real [dict get $differences $bin]]
  set count [llength $values]
  puts [format "hold compare: %5d endpoints under %s ns on the flow's extraction: sign-off minus flow %+.4f worst, %+.4f at 1%%, %+.4f median" \
    $count $bin [lindex $values 0] [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]]]
}
