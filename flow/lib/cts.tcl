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
source [flow_script clock_tree.tcl]

# constraints after the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
source [file join $flow_dir lib repair.tcl]
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join $flow_dir lib report_corners.tcl]
source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
