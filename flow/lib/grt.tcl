set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
source [file join $flow_dir $block_name clock.tcl]
source [file join $flow_dir $block_name eco.tcl]
source [file join $flow_dir $block_name route.tcl]
set block [ord::get_db_block]

# input diodes
# Their names carry no brackets, which extraction and the SPEF would escape
# apart from the netlist.
set diode_master [[ord::get_db] findMaster $route_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master port_diode_$name]
  $diode setLocation {*}[$load getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm $route_diode_pin] connect $net
  incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement

# global route
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global routes
set sram_clock_pins [get_pins -hierarchical $clock_sram_pins]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $route_diode -ratio_margin $route_antenna_margin
global_connect
check_placement -verbose

estimate_parasitics -global_routing
source [file join $flow_dir lib report_corners.tcl]
source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
