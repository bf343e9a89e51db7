# Global route adjustments

# Hold back Metal2 and Metal3 to keep pin access and detailed routing fast
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
