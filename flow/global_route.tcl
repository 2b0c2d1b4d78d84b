# Global-route capacity, read by the route stage before global_route

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
