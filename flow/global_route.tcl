# Global-route capacity

# M2 to M4 give up more tracks, to leave the detailed router room to reach
# pins. M5 to M7 carry only through routes, and M6 the horizontal ones over
# the macros.
set_global_routing_layer_adjustment M2-M4 $route_pin_layer_adjustment
set_global_routing_layer_adjustment M5-M7 $route_upper_layer_adjustment
