# Global-route capacity, read by the route stage before global_route

# The cut leaves the detailed router room to reach pins, which it does on
# M2 to M4. M5 to M7 carry through routes only and keep more of their
# tracks, above all M6, which takes the horizontal routes over the macros.
set_global_routing_layer_adjustment M2-M4 $route_pin_layer_adjustment
set_global_routing_layer_adjustment M5-M7 $route_upper_layer_adjustment
