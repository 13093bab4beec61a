set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
source [file join $flow_dir $block_name route.tcl]

# Plain fill cells only, since the kit's decap cells can break rule M1.b.
filler_placement $route_fillers
global_connect
check_placement -verbose

source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
