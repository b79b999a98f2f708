# ============================================================================
# route_layers.tcl: routing layers and global route capacity of the top
# ============================================================================

# With the stock 25% held back, the south band overflowed by 2 to 3 tracks
# a gcell on M2, M4 and M6 across the trace cluster (x = 380 um), so the
# upper layers hold back 10%.
proc route_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3-$max_routing_layer 0.10
}

# Long nets across the strip went to M2 and M4 (46 and 20 ohm/um against
# 12 on M6): at run T09's global route setup read -192 ps, TNS -28.3 ns,
# on the agents' notice paths and the ring node's read data, where
# placement had -22 ps. Routing the worst 10% of nets by resistance gave
# -41 ps and TNS -0.49 ns on the same database.
proc route_design {args} {
  pin_access
  global_route -resistance_aware -critical_nets_percentage 10 -congestion_iterations 100 {*}$args
}
