# Global route adjustments

# Hold back a third of Metal2 and Metal3 for pin access and vias, and less above. Heavier cuts
# on Metal2 and Metal3 left the decoder strip and the bank channels short of horizontal tracks,
# and the router then crossed the bank rows and the notch where no track is free.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
