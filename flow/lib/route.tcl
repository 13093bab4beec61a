set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
source [file join $flow_dir $block_name route.tcl]

lassign [split $route_signal_layers -] bottom_layer top_layer
run_hook route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
run_hook routed

# antennas
# Whatever the router's own cure leaves gets diodes and another route.
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
  set antennas [ant::antenna_violation_count]
  puts "antenna violations: $antennas"
  if {!$antennas} {
    break
  }
  repair_antennas $route_diode -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  run_hook routed
}

# timing on the extracted wires
run_hook repair_routed
run_hook routed

source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
