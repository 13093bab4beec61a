source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
source [file join $flow_dir $block_name clock.tcl]
source [file join $flow_dir $block_name eco.tcl]
source [file join $flow_dir $block_name route.tcl]

# spreading
# The placement goes once more from where it stands, with cells swollen where
# the global routes crowd, so that the tree is built on the final places.
global_placement -incremental -routability_driven -density $spread_density \
  -routability_target_rc_metric $spread_rc_target \
  -routability_inflation_ratio_coef $spread_inflation
detailed_placement
estimate_parasitics -placement

# tree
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

# constraints after the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
repair_timing -setup -setup_margin $eco_setup_margin
set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join $flow_dir lib report_corners.tcl]
source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
