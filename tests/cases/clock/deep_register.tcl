set source $::env(CLOCK_DB)
set target $::env(CLOCK_BAD_DB)
set chain_cell sg13g2_buf_2

read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIB_SLOW) {
  read_liberty $lib
}
read_db $source
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement

# clock_path ITERM: ITERM and the input of each buffer or clock gate above
# it, up to the port
proc clock_path {iterm} {
  set pins [list $iterm]
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return $pins
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      error "[$driver getName] on the clock path is no buffer or clock gate"
    }
    lappend pins $iterm
  }
}

proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# register
# The shallowest register of the top, unless CLOCK_BAD_REGISTER names one,
# is taken one level past both the limit and the deepest register, so that
# it alone is over.
set chosen ""
set path {}
set deepest 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set pins [clock_path [sta::sta_to_db_pin $pin]]
  set deepest [expr {max($deepest, [llength $pins] - 1)}]
  if {[info exists ::env(CLOCK_BAD_REGISTER)]} {
    if {[get_full_name [$pin instance]] ne $::env(CLOCK_BAD_REGISTER)} continue
  }
  if {$chosen eq "" || [llength $pins] < [llength $path]} {
    set chosen [get_full_name [$pin instance]]
    set path $pins
  }
}
if {$chosen eq ""} {
  puts "deep register: no register found"
  exit 1
}
set depth [expr {[llength $path] - 1}]
set levels [expr {max($::env(CLOCK_MAX_LEVELS), $deepest) + 1}]
set clock_pin [lindex $path 0]
set base [lmap pin $path {arrival $pin}]
set before [lindex $base 0]

# chain
set head ""
for {set count $depth} {$count < $levels} {incr count} {
  set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [sta::db_to_sta_pin $clock_pin] \
    -buffer_name clock_chain -net_name clock_chain]
  if {$head eq ""} {
    set head [sta::sta_to_db_inst $buffer]
  }
}
estimate_parasitics -placement
set late [expr {[arrival $clock_pin] - $before}]
set step [expr {$late / ($levels - $depth)}]

# tap
# A tree stage is slower than a chain buffer, so moving the head of the
# chain one net up the register's clock path, with one buffer more, takes
# back the difference. The head moves while that brings the arrival nearer.
for {set tap 0} {$tap < $depth} {incr tap} {
  set stage [expr {[lindex $base $tap] - [lindex $base $tap+1]}]
  if {abs($late + $step - $stage) >= abs($late)} break
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $chain_cell \
    -load_pins [sta::db_to_sta_pin [$head findITerm A]] -buffer_name clock_chain -net_name clock_chain]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[lindex $path $tap+1] getNet]
  set head $buffer
  estimate_parasitics -placement
  set late [expr {[arrival $clock_pin] - $before}]
}

set depth [expr {[llength [clock_path $clock_pin]] - 1}]
puts [format "deep register: %s, %d clock levels, arrival %.4f ns moved by %+.4f ns at the slow corner" \
  $chosen $depth $before $late]
write_db $target
