# Global route layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the placer's congestion estimate mild. The router's own adjustments are set just before
# global routing, because the placer would read them too and inflate cells far beyond need.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
