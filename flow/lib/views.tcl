# A placed block has neither a tree nor extracted wires, so its views take
# ideal clocks and estimated wires.
set ::clock_tree_built [info exists ::env(VIEW_SPEF)]
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]

# one corner a session, so that each view keeps its own clock-to-output
if {$::clock_tree_built} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${cell_name}_$corners -cell_name $cell_name $::env(STAGE_OUT).lib

# balance view
# The top's tree builder lines a partition's clock pin up by the latest
# clock tree path of its view. Registers that the block's own clock schedule
# makes late on purpose (clock_balance_cells, the 108 MHz grade's read
# chain) would pull the pin, and with it the partition's port registers,
# that much early. The balance view is the same model with those cells'
# delays set to zero, and serves the top's tree stage alone.
source [file join $flow_dir $block_name clock.tcl]
if {[info exists clock_balance_cells] && $::clock_tree_built} {
  set balance_cells [get_cells -quiet $clock_balance_cells]
  if {![llength $balance_cells]} {
    error "no cells match the balance pattern $clock_balance_cells"
  }
  foreach cell $balance_cells {
    set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 0
  }
  set balance [file join [file dirname $::env(STAGE_OUT)] [string map {6_final_ 6_final_balance_} [file tail $::env(STAGE_OUT)]]]
  write_timing_model -library_name ${cell_name}_balance_$corners -cell_name $cell_name $balance.lib
}

