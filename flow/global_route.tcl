# Global-route capacity

# The pin layers (M2 to M4) give up more tracks, to leave the detailed
# router room to reach pins. The upper layers carry only through routes,
# and M6 the horizontal ones over the macros.
set_global_routing_layer_adjustment $route_pin_layers $route_pin_layer_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_layer_adjustment
