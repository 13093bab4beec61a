# The SRAM clock pins leave the net while the tree is built.
set clock_net [get_nets -of_objects [get_ports $clock_port]]
set sram_clock_pins [get_pins -hierarchical $clock_sram_pins]
foreach pin $sram_clock_pins {
  disconnect_pin $clock_net $pin
}
run_hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# sram clocks
# One buffer on the root net drives each column of SRAMs, from the middle of
# its two clock pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == input"]]
set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]
set columns {}
foreach pin $sram_clock_pins {
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  dict lappend columns [$box xMin] [list $pin [$box yMin]]
  connect_pin $root_net $pin
}
set column 0
dict for {x members} $columns {
  set pins [lmap member $members {lindex $member 0}]
  set y [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
  set y [expr {$y / [llength $members]}]
  insert_buffer -buffer_cell $clock_sram_buffer -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$column -net_name clknet_sram_$column
  incr column
}
global_connect
detailed_placement

# clock schedule
if {[info exists clock_schedule]} {
  source [file join $flow_dir $block_name $clock_schedule]
}
