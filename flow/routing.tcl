# Global routing settings

# Derate the routing layers for global routing
# Metal2 most, which keeps the detailed router's work short on this kit. Metal3 at 0.50 and Metal5 at 0.15 left 23
# overflow units at the east mouth of channel C after 30 iterations, and guides that stay congested stop the detailed
# router once antenna repair reroutes nets.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
}
