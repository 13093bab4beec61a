# Hold and limits are repaired once more on extracted wires, and the router
# mends what the repair moved. A block without a route_hold_margin skips it.
if {[info exists ::route_hold_margin]} {
  lassign [split $::route_signal_layers -] bottom_layer top_layer
  repair_routed_timing -hold_margin $::route_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
    -skip_layers
  puts "routed repair: hold margin $::route_hold_margin"
}
