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
write_timing_model -library_name ${block_name}_$corners -cell_name $block_name $::env(STAGE_OUT).lib
