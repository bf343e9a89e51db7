# Procedures and settings shared by the two stages of the timing ECO (flow/eco.tcl and
# flow/eco_closing.tcl). The stage loads its database first and then sources this file.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %s took %.1f min" $name [expr {($now - $::step_start) / 60.0}]]
  set ::step_start $now
}

# Extract a saved database in a session of its own and read the result per corner. Extraction
# drops the router's patches from the wires it reads, so it never runs on the database that this
# session routes and writes.
proc read_parasitics {odb name} {
  set prefix $::env(RESULTS_DIR)/$name
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix EXTRACT_CORNERS=$::env(ECO_CORNER_RC) \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::flow_dir/extract.tcl \
    >$::env(LOG_DIR)/${name}_extract.log 2>@1
  foreach {corner factor} $::env(ECO_CORNER_RC) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Slew and capacitance violators as the checks report them. On the routed lanes' base a tag
# macro's A_DOUT[59] read 64.4 fF against 64, but sta::max_capacitance_violation_count gave 0
# and report_check_types -max_capacitance -violators listed nothing, so the capacitance check
# is also read from its plain report, which names the worst pin. On the eighth pass the
# violator list named all four pins over 0.30 pF (three port buffers at their pins and one
# held data flop), where the plain report named one a round.
proc electrical_violators {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
    report_check_types -max_capacitance -violators
    report_check_types -max_capacitance
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The fanout count is left out, because sta::max_fanout_violation_count crashes on this design
proc report_state {label} {
  puts [format "eco: %s setup WNS %.3f ns, TNS %.1f ns, %d endpoints" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::endpoint_violation_count max]]
  puts [format "eco: %s hold WNS %.3f ns, TNS %.3f ns, %d endpoints" $label \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [sta::endpoint_violation_count min]]
  puts "eco: $label slew or capacitance [llength [electrical_violators]] pins"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# A diode has an input and no output
proc is_diode {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  expr {![is_tie $inst]}
}

proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

# Note every cell and the pins of every net, to find what a repair changes
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc note_cells {} {
  set ::before {}
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::pins_before {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}

# The box of the spine's lanes beside the top bank row: the soft blockages ECO_SPINE_LANE um wide
# that the floorplan lays over every second column there (flow/macros.tcl). Every read and write
# bit of the lower banks climbs the spine through it on Metal2.
proc spine_lanes_box {} {
  if {[info exists ::spine_lanes_box]} {
    return $::spine_lanes_box
  }
  set width [ord::microns_to_dbu $::env(ECO_SPINE_LANE)]
  set box {}
  foreach blockage [$::block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] || [$bbox getDX] != $width} {
      continue
    }
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    utl::error FLW 47 "spine_lanes_box: no soft blockage $::env(ECO_SPINE_LANE) um wide in the block"
  }
  set ::spine_lanes_box $box
  return $box
}

# A clock cell that an ECO round adds (a closing round's clock delay and its buffer, a leaf buffer)
# is kept out of the spine's lanes: the router cannot give its pins access through the transit
# that a late cell finds there. On the eighth pass a whole run of the repair stage stalled twice
# at 10 and 11 Metal2 violations, at a clock delay and its buffer that the legalizer had put in a
# free column of the lanes north of bank 3 for two of the snoop's held_data registers, and three
# route repairs, on widened and on new global routes, left them. Such a cell is moved to the
# nearest side of the lanes' box that is not over a macro and legalized there with a hard
# blockage over the box, which is then removed.
proc clock_cells_out_of_lanes {label} {
  lassign [spine_lanes_box] x0 y0 x1 y1
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || ![regexp {^(eco_skew|clkbuf_skew_eco|clkbuf_leaf_eco)} $name]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set dx [$box getDX]
    set dy [$box getDY]
    set cx [$box xMin]
    set cy [$box yMin]
    set best ""
    foreach spot [list [list [expr {$x0 - $dx}] $cy] [list $x1 $cy] [list $cx [expr {$y0 - $dy}]] [list $cx $y1]] {
      lassign $spot sx sy
      set over 0
      foreach macro $macros {
        if {$sx + $dx > [$macro xMin] && $sx < [$macro xMax] && $sy + $dy > [$macro yMin] && $sy < [$macro yMax]} {
          set over 1
          break
        }
      }
      set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
      if {!$over && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $sx $sy]
      }
    }
    if {$best eq ""} {
      utl::error FLW 48 "$label: no side of the spine's lanes beside $name is free of macros"
    }
    lassign $best distance sx sy
    $inst setLocation $sx $sy
    lappend moved $inst
    puts "eco: $label $name moved [format %.1f [ord::dbu_to_microns $distance]] um out of the spine's lanes"
  }
  if {[llength $moved] == 0} {
    return 0
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockage [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
  detailed_placement
  odb::dbBlockage_destroy $blockage
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    set box [$inst getBBox]
    if {!([$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1)} {
      utl::error FLW 49 "$label: [$inst getName] is still in the spine's lanes after its move"
    }
  }
  return [llength $moved]
}

# Legalize only the new and resized cells, then take the wires off every net whose pins changed
# or whose cells moved or were resized, and count what the repair changed
proc unwire_changes {label} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  clock_cells_out_of_lanes $label

  set added 0
  set resized 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added
    } elseif {[lindex [dict get $::before $name] 1] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $::before] + $added - [llength [$::block getInsts]]}]

  set touched 0
  set ::kept_guides {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst [$iterm getInst]
      set cell [$inst getName]
      set changed [expr {![dict exists $::before $cell]
        || [dict get $::before $cell] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
    }
    if {$changed} {
      incr touched
      if {$::env(ECO_KEEP_GUIDES) && [dict exists $::pins_before $name]
          && ([$net getSigType] ne "CLOCK" || [dict exists $::guide_snapshot $name])} {
        if {[dict exists $::guide_snapshot $name]} {
          lappend ::kept_guides $net [dict get $::guide_snapshot $name]
        } else {
          lappend ::kept_guides $net [guide_list $net]
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: $label $added cells added, $resized resized, $removed removed, $touched nets rerouted"
  return $touched
}

# A net's global route as a list of guides, each with its layer, via layer and box in database
# units, and the reverse
proc guide_list {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
proc set_guides {net guides} {
  set tech [ord::get_db_tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}

# Give each rerouted net that existed before the repair its old global route again, with a
# bridge to every pin that the old route does not reach. On base's fifth pass, nets routed afresh
# around the wires that stayed detoured through the crowded spine (bank 2's captured data gained
# 0.4 pF each), so the repair's gain turned into a loss of up to 3 ns.
proc gcell_box {x y} {
  set grid [$::block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$::block getDieArea]
  set i [lsearch -sorted -integer -bisect $xs $x]
  set j [lsearch -sorted -integer -bisect $ys $y]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
  set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
  list [lindex $xs $i] [lindex $ys $j] $x1 $y1
}

proc add_guide {net layer_name box} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
}

# Note the global route of every signal and clock net before a repair that routes nets globally
# itself, as the antenna repair does. The repair routes again not only the nets that it gives a
# diode: in the eighth pass's third ECO run on base its first round left 56,849 of some 58,000
# nets with detailed wires where it had given 299 a diode, and nets without a diode came out of
# it with new global routes round bank 3's corner and their wires 1.6 to 2.5 mm longer, among them
# bank capture data and the capture tree's clknet_3_3_0_u_data.capture_clk, from 1,184 to 3,608
# um (hold -1.292 ns, setup -2.838 ns before the closing rounds). So every net gets the global
# route that it had before the repair back, and the ones given a diode also a bridge to it.
set ::guide_snapshot [dict create]
proc snapshot_guides {} {
  set ::guide_snapshot [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set ::guide_snapshot [$net getName] [guide_list $net]
  }
}

proc restore_guides {label} {
  set bridges 0
  set tech [ord::get_db_tech]
  set kept [dict create]
  foreach {net guides} $::kept_guides {
    dict set kept [$net getName] 1
    set_guides $net $guides
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set distance -1
      foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        set near_x [expr {min(max($x, $x0), $x1 - 1)}]
        set near_y [expr {min(max($y, $y0), $y1 - 1)}]
        set gap [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
          set nearest [list $near_x $near_y [[$tech findLayer $layer] getRoutingLevel]]
        }
      }
      if {$distance == 0 || $nearest eq ""} {
        continue
      }
      lassign $nearest near_x near_y level
      lassign [gcell_box $x $y] px0 py0 px1 py1
      lassign [gcell_box $near_x $near_y] nx0 ny0 nx1 ny1
      set bridge [list [expr {min($px0, $nx0)}] [expr {min($py0, $ny0)}] [expr {max($px1, $nx1)}] [expr {max($py1, $ny1)}]]
      add_guide $net Metal1 [list $px0 $py0 $px1 $py1]
      add_guide $net Metal2 $bridge
      add_guide $net Metal3 $bridge
      for {set up 4} {$up <= $level} {incr up} {
        add_guide $net [[$tech findRoutingLayer $up] getName] [list $nx0 $ny0 $nx1 $ny1]
      }
      incr bridges
    }
  }
  puts "eco: $label [dict size $kept] nets keep their global routes, $bridges pins bridged"

  # Every other net that a repair routed globally gets its old route back
  if {[dict size $::guide_snapshot] == 0} {
    return
  }
  set regained 0
  set unwired 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $kept $name] || ![dict exists $::guide_snapshot $name]} {
      continue
    }
    set guides [dict get $::guide_snapshot $name]
    if {[lsort [guide_list $net]] ne [lsort $guides]} {
      set_guides $net $guides
      incr regained
      if {[$net getWire] eq "NULL"} {
        incr unwired
      }
    }
  }
  puts "eco: $label $regained more nets given their global routes from before the repair back, $unwired of them without wires"
}

# Route the unwired nets globally, with the routing stage's settings, and then in detail. The
# global router passes over every net that keeps its detailed wires, and leaves their global
# routes as they were (in every route of the eighth pass's third ECO run on base, none of some
# 57,000 wired nets had new guides after it). An incremental route is not used, because one
# opened on the loaded database holds no routes: setup repair stopped on it (GRT-0703) and it
# rerouted no net.
proc route_changes {label} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
  restore_guides $label
  set report $::env(REPORTS_DIR)/eco_route_drc_$label.rpt
  detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 -output_drc $report
  puts "eco: $label routed with [drc_report_count $report] violations"
  return $report
}

# A buffer of ECO_DRIVE_CELL beside each named driver, which then drives the driver's whole net.
# drivers: a dict of net name to the net and the driver's pin in the database.
proc buffer_beside_drivers {drivers} {
  foreach {name driver} $drivers {
    lassign $driver net iterm
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net -buffer_cell $::env(ECO_DRIVE_CELL) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive -net_name eco_drive_net
  }
}

# Give every net over a slew or capacitance limit on its extracted wires a buffer beside its
# driver, which then drives the whole wire. The repair_design step sizes these nets on estimated
# wires, and on base's fifth pass 22 slew and 13 capacitance pins were left after it (bank inputs
# driven from the decoder strip, the tag macros' outputs with their 64 fF limit). A macro input
# over its slew limit, or a load on a wire that such a buffer already drives, gets a buffer
# beside it instead: on the lanes' base bank 3's A_REN read 0.800 ns against 0.595 behind a
# drive buffer, at the end of 0.42 pF of wire from channel A round the spine, so the wire's own
# resistance sets the slew there. The wire then ends in a standard cell input, whose limit is
# 2.5 ns. A standard cell input over its limit behind a drive buffer gets its buffer half way
# back to the drive buffer instead, since one beside it would have the same limit.
# The SRAM outputs whose nets come within 10% of the macros' 64 fF limit. The plain capacitance
# report names only the worst pin, and on the seventh pass sign-off found 19 tag outputs over
# (up to 81 fF, with antenna diodes) where the ECO had fixed one a round.
set macro_cap_limit 64e-15
proc macro_outputs_near_limit {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set cap 0.0
      foreach scene [sta::scenes] {
        set cap [expr {max($cap, [$net capacitance $scene max])}]
      }
      if {$cap > 0.9 * $::macro_cap_limit} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc buffer_drivers {label} {
  set drivers {}
  set loads {}
  foreach pin [concat [electrical_violators] [macro_outputs_near_limit]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set pin_iterm [sta::sta_to_db_pin $pin]
    set drive_iterm NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [string match eco_drive* [[$iterm getInst] getName]]} {
        set drive_iterm $iterm
      }
    }
    if {$pin_iterm ne "NULL" && [$pin_iterm isInputSignal]
        && ([[[$pin_iterm getInst] getMaster] isBlock] || $drive_iterm ne "NULL")} {
      dict set loads [get_full_name $pin] [list $pin $pin_iterm $drive_iterm]
      continue
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && ![string match eco_drive* [[$iterm getInst] getName]]} {
        dict set drivers [$db_net getName] [list $net $iterm]
      }
    }
  }
  buffer_beside_drivers $drivers
  # Move a standard cell's buffer half way back: on final of the mended RTL eleven load buffers
  # stood in a row at the end of 0.9 pF, the first at 3.6 ns against 2.5
  foreach {name load} $loads {
    lassign $load pin iterm drive_iterm
    lassign [$iterm getAvgXY] found x y
    if {![[[$iterm getInst] getMaster] isBlock] && $drive_iterm ne "NULL"} {
      lassign [$drive_iterm getAvgXY] found drive_x drive_y
      set x [expr {($x + $drive_x) / 2}]
      set y [expr {($y + $drive_y) / 2}]
    }
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_DRIVE_CELL) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_load -net_name eco_load_net
  }
  puts "eco: $label [dict size $drivers] nets over a slew or capacitance limit given a buffer beside their driver, [dict size $loads] loads a buffer beside them"
}

# Delay each remaining hold miss at its own load pin where the pin has setup slack to spare. The
# hold repair leaves a miss whose driver also feeds a failing setup path: on the lanes' base one
# tag capture flop drove both the tag compare and the scan input of an entry flop, which ended
# 0.5 ps short at fast. A macro's input gets its delay cell at its pin too, which the legalizer
# puts beside the macro, as a load buffer is: final's one hold miss at sign-off at 47461a9 was bank
# 0's A_DIN[34] (-0.107 ns at fast_1p32V_m40C, 2.73 ns of setup slack at slow), which the hold
# repair left and this procedure had skipped as a macro pin.
set hold_cell sg13g2_dlygate4sd1_1
proc delay_hold_loads {label} {
  # Collect the endpoints first, since a setup query invalidates the found paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) * 0.5}]] {
    lappend endpoints [get_property [lindex [get_property $path points] end] pin]
  }
  set pins {}
  foreach pin $endpoints {
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[get_property $pin slack_max] < 1.0} {
      continue
    }
    dict set pins [get_full_name $pin] [list $pin $iterm]
  }
  foreach {name load} $pins {
    lassign $load pin iterm
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell $::hold_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold_net
  }
  puts "eco: $label [dict size $pins] hold misses given a delay cell beside their load"
}

# Drive every slow wire on a failing setup path from a buffer beside its driver. Many of the
# decoder's gates exist only in the smallest size (sg13g2_nand4_1, sg13g2_a22oi_1, sg13g2_o21ai_1,
# sg13g2_xnor2_1), so sizing cannot speed a long wire behind one of them, and a buffer that the
# timing repair places along the wire splits the net, whose far part is then routed afresh.
proc buffer_slow_stages {label} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(ECO_SLOW_PATHS) \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] < $::env(ECO_SLOW_SLEW)} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set db_net [$iterm getNet]
      if {[$db_net getSigType] eq "CLOCK" || [string match eco_drive* [[$iterm getInst] getName]]} {
        continue
      }
      dict set drivers [$db_net getName] [list [get_nets -of_objects $pin] $iterm]
    }
  }
  buffer_beside_drivers $drivers
  puts "eco: $label [dict size $drivers] slow wires on failing paths given a buffer beside their driver"
}

source $flow_dir/drc_cleanup.tcl

# Time the last round's extracted wires and repair again: buffers beside slow drivers, setup by
# sizing with the port buffers held, then hold. Returns 0 when nothing fails or nothing changed.
# Delay the clock of a register that still misses setup after the sizing, where its own outputs
# have setup slack to spare and its inputs hold slack: one delay cell between its leaf clock net
# and the clock pins of such registers on that net. After the diodes of the eighth pass's closing
# stage on base, nine registers of the snoop's cycle-6 decode missed by up to 0.147 ns on the
# syndrome paths from bank 0, which sizing no longer shortened, while their outputs had 3.7 to
# 6.3 ns to spare and their inputs 0.32 to 0.53 ns of hold slack; one sg13g2_dlygate4sd1_1 before
# four of them delayed their clock by 0.227 ns at slow_1p08V_125C with a slew of 88 ps.
proc slack_of {args} {
  set ::eco_slack_args $args
  sta::with_output_to_variable ::eco_slack_report {
    report_checks {*}$::eco_slack_args -format end -group_path_count 1
  }
  foreach line [split $::eco_slack_report \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> value]} {
      return $value
    }
  }
  return ""
}
# The registers behind a clock gate, through the tree's buffers
proc gated_registers {name} {
  set registers {}
  set nets [list [[sta::sta_to_db_pin [get_pins $name/GCLK]] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers [get_cells [$inst getName]]
      }
    }
  }
  return $registers
}

# Sign-off holds the registers on port paths within a bar of the mean clock arrival at every
# corner: 0.5 ns in func (3% of 7.299 ns, or 0.5 ns with macros) and 1.2 ns in shift (3% of 40 ns),
# where scan_en is free, so that every scan register is on a port path. The repair stage's
# delays on two slot clock gates and on slot registers of the eighth pass put
# u_buffer.g_group[1].g_slot[1].data_q[45] 1.297 ns after the mean in shift at slow (sign-off at
# 0b5a01b). A clock is delayed only where every register that it clocks stays ECO_SKEW_STEP ns
# later within its bar less ECO_SKEW_BAR_MARGIN at slow, the bar of func for a register on a
# functional port path: a port in the fanin of an input other than clock, scan and reset pins,
# or in the fanout of an output. A clock gate whose enable has a port in its fanin is held to
# the func bar itself; the registers behind it are not on that port path. Sign-off at 47461a9
# read final's func arrival within 0.486 ns of the mean, while the snoop's line register behind its
# gate u_snoop.u_line_gate, whose enable comes from snp_rsp_ready, arrived up to 1.0 ns
# after it on the ECO's extraction, so that counting them held 60 of them back without cause.
# The scan data pin counts: sign-off times it in func too, so a chain's head is on scan_in's path
# (u_snoop.held_data[58], the func item's worst register at 0b5a01b, is chain 2's head).
proc clock_means {} {
  set ::eco_clock_of [dict create]
  set ::eco_clock_mean [dict create]
  set ::eco_free_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ::eco_free_ports [get_full_name $source]
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      dict set ::eco_clock_of [get_full_name $pin] [get_name $clock]
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count > 0} {
      dict set ::eco_clock_mean [get_name $clock] [expr {$sum / $count}]
    }
  }
  foreach port [get_ports $::env(ECO_TEST_PORTS)] {
    lappend ::eco_free_ports [get_full_name $port]
  }
}

proc functional_port_in_fanin {pin} {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[string first / $name] < 0 && [get_ports -quiet $name] ne "" && $name ni $::eco_free_ports} {
      return 1
    }
  }
  return 0
}

proc functional_port_register {register} {
  foreach pin [get_pins -quiet -of_objects $register] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set end_name [get_full_name $end]
        if {[string first / $end_name] < 0 && [get_ports -quiet $end_name] ne ""} {
          return 1
        }
      }
    } elseif {$name ni {CLK SCE RESET_B SET_B} && [functional_port_in_fanin $pin]} {
      return 1
    }
  }
  return 0
}

# The latest arrival, after the delay, less its bar, for the registers of a clock pin to delay,
# and for the clock gate if one is delayed
proc clock_bar_excess {registers {gate ""}} {
  set worst ""
  set mean ""
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq "" || ![dict exists $::eco_clock_of [get_full_name $pin]]} {
      continue
    }
    set mean [dict get $::eco_clock_mean [dict get $::eco_clock_of [get_full_name $pin]]]
    set bar [expr {[functional_port_register $register] ? $::env(ECO_SKEW_BAR_FUNC) : $::env(ECO_SKEW_BAR_SHIFT)}]
    set excess [expr {[get_property $pin arrival_max_rise] + $::env(ECO_SKEW_STEP) - $mean - $bar + $::env(ECO_SKEW_BAR_MARGIN)}]
    if {$worst eq "" || $excess > $worst} {
      set worst $excess
    }
  }
  if {$gate ne "" && $mean ne "" && [functional_port_in_fanin [get_pins [get_full_name $gate]/GATE]]} {
    set pin [get_pins [get_full_name $gate]/CLK]
    set excess [expr {[get_property $pin arrival_max_rise] + $::env(ECO_SKEW_STEP) - $mean - $::env(ECO_SKEW_BAR_FUNC) + $::env(ECO_SKEW_BAR_MARGIN)}]
    if {$worst eq "" || $excess > $worst} {
      set worst $excess
    }
  }
  return $worst
}

# Registers whose clock arrives later than their bar at slow, less ECO_SKEW_BAR_REPAIR_MARGIN, as
# {pin excess}. The ECO's extraction read the mean 0.022 ns and the worst register 0.05 ns later
# than sign-off at 0b5a01b, so a margin of 0 still finds every register that sign-off finds, and
# a larger one would take delays off registers that pass (the snoop's line_data and line_poison
# at 0.4 to 0.46 ns after the mean, against the func bar of 0.5 ns).
proc clock_bar_over {} {
  clock_means
  set over {}
  foreach clock [all_clocks] {
    if {![dict exists $::eco_clock_mean [get_name $clock]]} {
      continue
    }
    set mean [dict get $::eco_clock_mean [get_name $clock]]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival - $mean <= $::env(ECO_SKEW_BAR_FUNC) - $::env(ECO_SKEW_BAR_REPAIR_MARGIN)} {
        continue
      }
      set register [get_cells -of_objects $pin]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set bar [expr {[functional_port_register $register] ? $::env(ECO_SKEW_BAR_FUNC) : $::env(ECO_SKEW_BAR_SHIFT)}]
      set excess [expr {$arrival - $mean - $bar + $::env(ECO_SKEW_BAR_REPAIR_MARGIN)}]
      if {$excess > 0} {
        lappend over [list $pin $excess]
      }
    }
  }
  return $over
}

# Take a register over its bar off the nearest clock delay of the closing rounds above it, below
# any clock gate: its clock pin joins the delay cell's input net. The delay cells, their tree
# buffers and the leaf buffers of the repair stage that are left without a load are removed, with
# the diodes on their nets. At 0b5a01b five slot registers behind a delayed slot clock gate and
# their own delay arrived up to 1.297 ns after the mean in shift at slow (sign-off).
proc clock_bar_repair {label over} {
  set taken 0
  foreach entry $over {
    lassign $entry pin excess
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set delay NULL
    while {$net ne "NULL"} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq $::env(ECO_SKEW_CELL) && [string match eco_skew* [$inst getName]]} {
        set delay $inst
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
    if {$delay eq "NULL"} {
      puts [format "eco: %s clock of %s left %.3f ns over its bar, with no delay of the closing rounds below a gate" \
        $label [get_full_name $pin] $excess]
      continue
    }
    set before [[$delay findITerm A] getNet]
    $iterm disconnect
    $iterm connect $before
    incr taken
    puts [format "eco: %s clock of %s taken off %s (%.3f ns over its bar)" $label [get_full_name $pin] [$delay getName] $excess]
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set unloaded {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![string match eco_skew* $name] && ![string match clkbuf_skew_eco* $name] && ![string match clkbuf_leaf_eco* $name]} {
        continue
      }
      set out NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out [$iterm getNet]
        }
      }
      set loads 0
      set diodes {}
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            if {[is_diode [$iterm getInst]]} {
              lappend diodes [$iterm getInst]
            } else {
              incr loads
            }
          }
        }
        incr loads [llength [$out getBTerms]]
      }
      if {$loads == 0} {
        lappend unloaded [list $inst $out $diodes]
      }
    }
    foreach entry $unloaded {
      lassign $entry inst out diodes
      foreach diode $diodes {
        odb::dbInst_destroy $diode
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
  puts "eco: $label $taken register clocks taken off a delay, $removed delay and tree cells removed"
  return $taken
}

proc delay_capture_clocks {label} {
  sta::with_output_to_variable ::eco_late_report {
    report_checks -path_delay max -group_path_count $::env(ECO_SKEW_ENDPOINTS) -endpoint_path_count 1 \
      -slack_max 0 -format end
  }
  set groups [dict create]
  set skipped 0
  set failing 0
  clock_means
  foreach line [split $::eco_late_report \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr failing
    }
    if {[regexp {^(\S+)/D \(sg13g2_\S*df\S*\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      set gate 0
    } elseif {[regexp {^(\S+)/GATE \(sg13g2_slgcp\S*\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      set gate 1
    } else {
      continue
    }
    set cell [get_cells -quiet $name]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$cell eq "" || $clock_pin eq ""} {
      continue
    }
    # A clock gate's enable is closed the same way: its clock is delayed, and with it every
    # register behind the gate, whose outputs and inputs are then read instead. On the eighth
    # pass's repair stage the last three misses were two slot clock gates' enables and one
    # register (-0.247 ns at sign-off).
    set registers [expr {$gate ? [gated_registers $name] : [list $cell]}]
    # Hold is read at the register's inputs other than its scan data pin: a hold miss there after
    # the delay is repaired by a delay cell at that pin, which has the setup slack of the scan
    # path (6 ns on the eighth pass), and it had limited 18 of the repair stage's failing registers
    set out ""
    set hold ""
    foreach register $registers {
      set value [slack_of -from $register -path_delay max]
      if {$value ne "" && ($out eq "" || $value < $out)} {
        set out $value
      }
    }
    foreach register [concat $registers [expr {$gate ? [list $cell] : {}}]] {
      foreach input [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK SCD RESET_B SET_B}} {
          continue
        }
        set value [slack_of -to $input -path_delay min]
        if {$value ne "" && ($hold eq "" || $value < $hold)} {
          set hold $value
        }
      }
    }
    if {$gate && [llength $registers] == 0} {
      set out ""
    }
    set need_out [expr {$gate ? $::env(ECO_SKEW_GATE_OUT) : $::env(ECO_SKEW_OUT)}]
    set need_hold [expr {$gate ? $::env(ECO_SKEW_GATE_HOLD) : $::env(ECO_SKEW_HOLD)}]
    if {$out eq "" || $hold eq "" || $out < $need_out || $hold < $need_hold} {
      incr skipped
      puts "eco: $label clock of $name left (setup $slack ns, outputs $out ns, hold $hold ns)"
      continue
    }
    set excess [clock_bar_excess $registers [expr {$gate ? $cell : ""}]]
    if {$excess eq "" || $excess > 0} {
      incr skipped
      puts "eco: $label clock of $name left (setup $slack ns, $excess ns over the arrival bar)"
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    dict lappend groups [get_full_name $net] $clock_pin
    puts "eco: $label clock of $name delayed (setup $slack ns, outputs $out ns, hold $hold ns)"
  }
  dict for {net pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -load_pins $pins -buffer_cell $::env(ECO_SKEW_CELL) -location $location \
      -buffer_name eco_skew -net_name eco_skew_net
    # The delay cell drives a tree buffer, which drives the registers: on the eighth pass's repair
    # stage the delay cells that drove registers themselves left 30 register clock pins over
    # 0.2 ns at slow, up to 457 ps
    insert_buffer -load_pins $pins -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -location $location \
      -buffer_name clkbuf_skew_eco -net_name clknet_skew_eco
  }
  puts "eco: $label [dict size $groups] clock nets given a delay cell, $skipped failing registers left as they were, $failing failing endpoints read"
}

proc timing_round {label name {skew 0}} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
  estimate_parasitics -placement
  read_parasitics $::env(RESULTS_DIR)/5_4_eco_round.odb eco_round
  report_state "before $label"
  # Registers over their arrival bar are taken off a delay first, and the changed nets routed and
  # extracted again: the repair edits the database directly, and the resizer stopped on the
  # parasitics read before it (EST-0104)
  set bar_routed 0
  if {$skew} {
    set over [clock_bar_over]
    puts "eco: $label [llength $over] register clocks over their arrival bar"
    if {[llength $over] > 0} {
      note_cells
      if {[clock_bar_repair $label $over] > 0} {
        estimate_parasitics -placement
        unwire_changes "$label arrival bar"
        set ::drc_report [route_changes ${name}_bar]
        orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
        estimate_parasitics -placement
        read_parasitics $::env(RESULTS_DIR)/5_4_eco_round.odb eco_round
        report_state "before $label after the arrival bar"
        set bar_routed 1
      }
    }
  }
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [llength [electrical_violators]] == 0} {
    return $bar_routed
  }
  note_cells
  # The clock delays are chosen on the extracted wires, before any repair: after the sizing, whose
  # nets are then estimated from placement, the closing stage's first run read no failing endpoint
  if {$skew} {
    delay_capture_clocks $label
  }
  buffer_drivers $label
  buffer_slow_stages $label
  if {$::env(ECO_SETUP_REPAIR)} {
    foreach inst $::held {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ECO_SETUP_ARGS) -verbose
    foreach inst $::held {
      $inst setDoNotTouch 0
    }
  }
  delay_hold_loads "$label before the repair"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  delay_hold_loads $label
  if {[unwire_changes $label] == 0} {
    return $bar_routed
  }
  set ::drc_report [route_changes $name]
  step_done $label
  return 1
}

# Antenna diodes for the nets that a closing round rerouted, each net keeping its global route
proc closing_antennas {label} {
  note_cells
  snapshot_guides
  repair_antennas -diode_only -allow_congestion
  unwire_changes $label
  set ::drc_report [route_changes [string map {" " _} $label]]
  set ::guide_snapshot [dict create]
  set count [check_antennas]
  puts "eco: after $label antenna $count nets"
  return $count
}

# The port buffers, which the setup repairs hold and every other repair may change
proc port_buffers {} {
  set buffers {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# Start a later stage: read the last violation report that the stage before named, and set the
# global router up. The global route here routes no net, since every net has its detailed wires.
proc stage_start {handoff_name stage} {
  set handoff [open $::env(RESULTS_DIR)/$handoff_name]
  set report [string trim [read $handoff]]
  close $handoff
  if {![file exists $report]} {
    utl::error FLW 42 "$stage: the last stage's violation report $report is missing"
  }
  puts "eco: the last stage left [drc_report_count $report] violations in [file tail $report]"
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_[file rootname $handoff_name].rpt
  step_done "loading"
  return $report
}
