source [file join $flow_dir $block_name trunk.tcl]
join_regions
detailed_placement

# trees below the taps
# Every buffer of the tap trees keeps one load of the kit's eight to spare,
# for a leaf that a later ECO hangs beside it.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_max_fanout $clock_tree_fanout [current_design]
run_hook cts
clock_tree_synthesis -clk_nets [lmap tap [dict values $taps] {[output_net $tap] getName}] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr -no_gate_clones {*}$clock_tree_options
set_max_fanout 8 [current_design]
join_regions
global_connect
detailed_placement

source [file join $flow_dir $block_name clock_schedule.tcl]
join_regions
global_connect
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match trunk_diode_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
