# Router hooks of the layout tool

# keep nets on a range of routing layers in every later routing step
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Route in detail what lacks wires. The router moves loaded wires to make way
# unless their nets come first, so the held nets come first and give way
# last, and the routes keep to their guides' layers without timing weights.
proc route_around_held_nets {drc_report bottom top held_nets} {
  detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    -first_nets $held_nets -no_timing
}
