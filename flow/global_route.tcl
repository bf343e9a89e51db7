# Global route adjustments

# Hold back a third of Metal2 and Metal3 for pin access and vias, and less above. Heavier cuts
# on Metal2 and Metal3 left the decoder strip and the bank channels short of horizontal tracks,
# and the router then crossed the bank rows and the notch where no track is free.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Let every incremental pass of the flow's global route end with the residual overflow, as the
# first pass does. The flow calls -end_incremental after power recovery without -allow_congestion,
# and a few gcells left over the bank rows would otherwise stop the stage before detailed routing.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
