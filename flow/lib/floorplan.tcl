source [file join [file dirname [file normalize [info script]]] load.tcl]

source [file join $flow_dir $block_name floorplan.tcl]
foreach port $tie_ports {
  repair_tie_fanout -separation 2.0 $port
}
source [flow_script scan_swap.tcl]
source [flow_script pdn.tcl]

source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
