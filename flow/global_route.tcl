# Global route adjustments

# Hold back a third of Metal2 and Metal3 for pin access and vias, and less above. Heavier cuts
# on Metal2 and Metal3 left the decoder strip and the bank channels short of horizontal tracks,
# and the router then crossed the bank rows and the notch where no track is free.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Let every incremental pass of the flow's global route end with the residual overflow, as the
# first pass does, after a few congestion iterations. The flow calls -end_incremental after power
# recovery and antenna repair without -allow_congestion, and a few gcells left over the bank rows
# would otherwise stop the stage before detailed routing. With the full 30 iterations, one
# incremental pass over that residue ran for more than 40 minutes.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    ::flow_global_route {*}$args
  }
}
