# Global route adjustments

# Keep a fixed share of Metal4 and Metal5 for vias and the grid
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Find the logic arms below the tag macros, 10 um clear of the macros, the notch and each other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set clearance [expr {round(10.0 * $dbu)}]
set banks {}
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "*256x*" $master]} {
    lappend banks [$inst getBBox]
  } elseif {[string match "*64x64*" $master]} {
    lappend tags [$inst getBBox]
  }
}
set stack_x [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set tags_bottom [tcl::mathfunc::min {*}[lmap box $tags {$box yMin}]]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set arms [list \
  [list [$core xMin] [$core yMin] [expr {$stack_x - $clearance}] [expr {$tags_bottom - $clearance}]] \
  [list [expr {$stack_x + $clearance}] [expr {$stack_top + $clearance}] [expr {$notch_x - $clearance}] \
    [expr {$tags_bottom - $clearance}]]]

# Hold back most of Metal2 and half of Metal3 in the logic arms, where the cells' pins need both
# layers. With a third held back everywhere, the detailed router met mostly Metal2 shorts there.
# The bank rows, channels, spine and decoder strip get no cut on either layer, because the
# banks' read data climb the spine to the strip on Metal2 and Metal4, and any cut there sent
# more of them over the top bank row, where no vertical track exists. With the arms cut alone,
# 457 gcells overflowed after the tree, against about 1,600 with a cut of 0.15 in the banks or
# 0.65 in the strip.
#
# The cut stays off the macros and the notch and never covers a gcell twice. Where a macro or the
# notch has already taken a layer's capacity, or where two cut regions share an edge, the router
# underflows (GRT-0113) and leaves 65,535 tracks in the gcell. The third pass had 214 of them and
# counted 14.5 million Metal3 tracks instead of 0.7 million, so its global route ran the tag
# compare's nets over the lower tag macro, where 446 of its router violations sat (runs record
# Third routed pass at 5e45af1). The tag channel and the strips beside the tag macros are left
# uncut.
foreach box $arms {
  set microns [lmap value $box {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $microns -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $microns -layer Metal3 -adjustment 0.5
  puts "global_route: Metal2 and Metal3 cut in [format {%.1f %.1f %.1f %.1f} {*}$microns]"
}

# Route the clock nets at default width and spacing. The router otherwise gives up the tree's
# rules one net per round of congestion iterations, 93 nets here, which made the stage slow.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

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

source [file join [file dirname [info script]] repair_ports.tcl]

# Repair only the worst tenth of the failing endpoints on the global routes. A repair of all of
# them (1,900 endpoints on base) ran for more than 12 minutes and moved the worst slack by 0.4 ns.
set ::env(TNS_END_PERCENT) 10
