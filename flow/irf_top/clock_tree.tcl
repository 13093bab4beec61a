# The partition gates stand at the root, and each drives its own branch to
# its partition's clock pin. The tree builder balances that pin by the
# insertion delay of the partition's Liberty view, so the partition's
# registers, not its pin, line up with the top's.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
run_hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr {*}$clock_tree_options
join_regions
global_connect
detailed_placement
