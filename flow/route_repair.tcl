# Repair of the detailed router's last violations

# Route again the nets that the last route left with violations. Each gets its old global route
# widened by ECO_REPAIR_GROW gcells and copied to the layers beside it, so that the detailed router
# can move it off its neighbours without a detour, and a net whose driver has more than
# ECO_REPAIR_SLACK ns of setup slack gets a new global route round the crowded gcells instead.
# On the eighth pass the router's cluster north-west of bank 3's data macro stayed at 164 through
# six further passes of the router in the old guides, and new global routes for all of its 78
# nets cleared it in five passes but took their guides to two to nine times their size and setup
# to -3.980 ns (one buffer's net to 0.59 pF); the cleanup of the first stage had done the same.
# The layer and box in database units of every violation in a report of the detailed router
proc drc_report_boxes {report} {
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend boxes $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
  }
  close $file
  if {[llength $boxes] / 5 != [drc_report_count $report]} {
    utl::error FLW 44 "drc_report_boxes: [expr {[llength $boxes] / 5}] boxes read for [drc_report_count $report] violations in $report"
  }
  return $boxes
}

# Move every cell that this stage added (no diode) within ECO_REPAIR_MOVE_NEAR um of a violation
# at least ECO_REPAIR_MOVE_AWAY um from each, legalized under hard blockages over the violations,
# which are then removed, and return the nets of the moved cells. Such a cell's pins take tracks
# that the nets crossing there cannot give up: on the eighth pass a whole run of the repair stage
# stalled at 10 Metal2 violations at a clock delay and its buffer in the spine north of bank 3, and
# with those kept out of the lanes, at 4 beside a clock buffer that had been moved to the lanes'
# north side (1110.7, 782.5 um), through a route repair on new global routes for 32 nets.
# A violation that a route repair left where it was (persistent, the same layer and box as in
# the report that the repair worked on) also moves any other cell that it lies on, other than a
# port buffer, tie, tap or diode: with that buffer moved 23.3 um off, the same run kept a Metal2
# short between net29329 and VDD at (1107.3, 786.1 um), over the B2 pin of an unchanged decoder
# gate of the stage's start, through a route repair of 16 nets on new global routes.
# Only violations on the layers where the cells' pins are reached count: a fault between two
# nets on Metal4 or Metal5 lies over cells that have nothing to do with it.
set move_layers {Metal1 Metal2}
proc move_cells_off_faults {label all_boxes all_persistent} {
  set boxes {}
  foreach {layer x0 y0 x1 y1} $all_boxes {
    if {$layer in $::move_layers} {
      lappend boxes $layer $x0 $y0 $x1 $y1
    }
  }
  set persistent {}
  foreach {layer x0 y0 x1 y1} $all_persistent {
    if {$layer in $::move_layers} {
      lappend persistent $layer $x0 $y0 $x1 $y1
    }
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set near [ord::microns_to_dbu $::env(ECO_REPAIR_MOVE_NEAR)]
  set away [ord::microns_to_dbu $::env(ECO_REPAIR_MOVE_AWAY)]
  set moved {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [is_diode $inst] || [is_tie $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $::stage_cells [$inst getName]]} {
      foreach {layer x0 y0 x1 y1} $boxes {
        if {[$box xMax] >= $x0 - $near && [$box xMin] <= $x1 + $near && [$box yMax] >= $y0 - $near && [$box yMin] <= $y1 + $near} {
          lappend moved $inst
          break
        }
      }
    } elseif {$inst ni $::held} {
      foreach {layer x0 y0 x1 y1} $persistent {
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          lappend moved $inst
          break
        }
      }
    }
  }
  if {[llength $moved] == 0} {
    return {}
  }
  set die [$::block getDieArea]
  set blockages {}
  foreach {layer x0 y0 x1 y1} $boxes {
    lappend blockages [odb::dbBlockage_create $::block [expr {max([$die xMin], $x0 - $away)}] [expr {max([$die yMin], $y0 - $away)}] \
      [expr {min([$die xMax], $x1 + $away)}] [expr {min([$die yMax], $y1 + $away)}]]
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set from [dict create]
  foreach inst $moved {
    dict set from [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $moved {
    lassign [dict get $from [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    puts "eco: $label [$inst getName] moved [format %.1f [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] um off the violations"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc repair_route_faults {label} {
  set name [string map {" " _} $label]
  set nets {}
  foreach net_name [drc_report_nets $::drc_report] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 43 "$label: net $net_name of $::drc_report is not in the design"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  # A short or spacing fault that a route repair left can sit between two nets that cross there
  # on their way elsewhere (on the eighth pass two vertical wires on Metal2 at the foot of row 3's
  # lanes, which new global routes for both brought back): with at most ECO_REPAIR_NEIGHBOURS
  # violations left, the nets whose global routes cross each violation on its layer are routed
  # again with them.
  set count [drc_report_count $::drc_report]
  set fresh_nets [dict create]
  if {$count > 0 && $count <= $::env(ECO_REPAIR_NEIGHBOURS)} {
    set named [dict create]
    foreach net $nets {
      dict set named [$net getName] 1
    }
    set boxes [drc_report_boxes $::drc_report]
    set added 0
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $named [$net getName]]} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set hit 0
        foreach {fault_layer x0 y0 x1 y1} $boxes {
          if {$layer eq $fault_layer && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend nets $net
          dict set named [$net getName] 1
          incr added
          break
        }
      }
    }
    puts "eco: $label $added nets whose global routes cross the [expr {[llength $boxes] / 5}] violations added"
    # The nets of a moved cell get new global routes, since their old ones end where it was
    set persistent {}
    foreach {layer x0 y0 x1 y1} $boxes {
      foreach {last_layer lx0 ly0 lx1 ly1} $::last_fault_boxes {
        if {$layer eq $last_layer && $x0 == $lx0 && $y0 == $ly0 && $x1 == $lx1 && $y1 == $ly1} {
          lappend persistent $layer $x0 $y0 $x1 $y1
          break
        }
      }
    }
    set ::last_fault_boxes $boxes
    puts "eco: $label [expr {[llength $persistent] / 5}] of the violations where the last route repair left them"
    foreach net [move_cells_off_faults $label $boxes $persistent] {
      dict set fresh_nets [$net getName] 1
      if {![dict exists $named [$net getName]]} {
        lappend nets $net
        dict set named [$net getName] 1
      }
    }
  } else {
    set ::last_fault_boxes {}
  }
  set old [dict create]
  set slack [dict create]
  foreach net $nets {
    set worst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set worst [get_property [get_pins [$iterm getName]] slack_max]
      }
    }
    dict set slack [$net getName] [expr {$worst eq "" || $worst eq "INF" ? 1e9 : $worst}]
    dict set old [$net getName] [guide_list $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set_guides $net {}
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt
  set tech [ord::get_db_tech]
  set die [$::block getDieArea]
  set xs [[$::block getGCellGrid] getGridX]
  set grow [expr {([lindex $xs 2] - [lindex $xs 1]) * $::env(ECO_REPAIR_GROW)}]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set fresh 0
  foreach net $nets {
    if {[dict get $slack [$net getName]] > $::env(ECO_REPAIR_SLACK) || [dict exists $fresh_nets [$net getName]]} {
      incr fresh
      continue
    }
    set wide {}
    foreach guide [dict get $old [$net getName]] {
      lassign $guide layer via x0 y0 x1 y1
      set box [list [expr {max([$die xMin], $x0 - $grow)}] [expr {max([$die yMin], $y0 - $grow)}] \
        [expr {min([$die xMax], $x1 + $grow)}] [expr {min([$die yMax], $y1 + $grow)}]]
      set level [[$tech findLayer $layer] getRoutingLevel]
      for {set next [expr {max(1, $level - 1)}]} {$next <= min($top, $level + 1)} {incr next} {
        set next_name [[$tech findRoutingLayer $next] getName]
        lappend wide [list $next_name $next_name {*}$box]
      }
    }
    set_guides $net [lsort -unique $wide]
  }
  puts "eco: $label [llength $nets] nets of [file tail $::drc_report] rerouted, $fresh of them on new global routes"
  set report $::env(REPORTS_DIR)/eco_route_drc_$name.rpt
  detailed_route -droute_end_iter $::env(ECO_REPAIR_END_ITERATION) -verbose 1 -output_drc $report
  set ::drc_report $report
  puts "eco: $label routed with [drc_report_count $report] violations"
  return [llength $nets]
}

# The violation report and antenna count that a stage's log names last
proc last_route {log} {
  set found {}
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {^eco: the last route left \d+ violations in (\S+), antenna (\d+) nets} $line -> name antennas]} {
      set found [list $::env(REPORTS_DIR)/$name $antennas]
    }
  }
  close $file
  return $found
}

# Repair the route after a later stage's rounds as the fourth stage does, each repair followed by
# a closing round, while the last route has violations
proc repair_stage_route {prefix} {
  for {set pass 1} {$pass <= $::env(ECO_REPAIR_ROUNDS) && [drc_report_count $::drc_report] > 0} {incr pass} {
    repair_route_faults "$prefix route repair $pass"
    timing_round "closing round after $prefix route repair $pass" ${prefix}_repair_closing_$pass 1
    if {[check_antennas] > 0} {
      closing_antennas "antenna round after $prefix route repair $pass"
    }
    step_done "$prefix route repair $pass"
  }
}

# Save the stage's start as its result and end the stage. A later stage whose route is left with
# more violations than it started with is not taken, because a short or an open costs more at
# sign-off than the setup slack that the stage gained. The violations that remain are sign-off's
# routing, DRC and LVS misses.
proc keep_stage_start {odb report antennas violations} {
  puts "eco: the stage's route left $violations violations against [drc_report_count $report] at its start, so its result is $odb"
  file copy -force $::env(RESULTS_DIR)/$odb $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: the last route left [drc_report_count $report] violations in [file tail $report], antenna $antennas nets"
  exit
}
