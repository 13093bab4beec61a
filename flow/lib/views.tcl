set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]

# one corner a session, so that each view keeps its own clock-to-output
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${block_name}_$corners -cell_name $block_name $::env(STAGE_OUT).lib
