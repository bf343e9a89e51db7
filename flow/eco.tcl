# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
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

# The fanout count is left out, because sta::max_fanout_violation_count crashes on this design
proc report_state {label} {
  puts [format "eco: %s setup WNS %.3f ns, TNS %.1f ns, %d endpoints" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::endpoint_violation_count max]]
  puts [format "eco: %s hold WNS %.3f ns, TNS %.3f ns, %d endpoints" $label \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [sta::endpoint_violation_count min]]
  puts "eco: $label slew [sta::max_slew_violation_count] pins, capacitance [sta::max_capacitance_violation_count] pins"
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

# Note every cell and the pins of every net, to find what the repair changes
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Time the routed block on its own wires. New and changed nets are estimated from placement.
estimate_parasitics -placement
read_parasitics $::env(RESULTS_DIR)/5_route.odb eco_before
report_state routed
puts "eco: routed antenna [check_antennas] nets"
step_done "extraction and timing before"

# Buffer every port that meets logic directly, with the cell that most port buffers use
set port_cells {}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      dict incr port_cells [[$inst getMaster] getName]
    } elseif {![is_tie $inst] && ![is_diode $inst]} {
      set logic 1
    }
  }
  if {$logic} {
    lappend bare_ports [$bterm getName]
  }
}
set port_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_cells] 0]
foreach port $bare_ports {
  insert_buffer -net $port -buffer_cell $port_cell -buffer_name eco_port_[string trim [regsub -all {\W+} $port _] _]
}
puts "eco: [llength $bare_ports] ports buffered with $port_cell: [join $bare_ports {, }]"

# Repair slew, capacitance and fanout on the extracted wires. The port buffers, which placement
# marked do-not-touch, are held only after it, because it stopped with RSZ-3006 when a port net
# needed a buffer ahead of its held buffer, and it removes none.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
repair_design -verbose
step_done "repair_design"

# Keep the port buffers out of buffer removal
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] port buffers held"

# Repair setup, then hold. Setup repair is left out where ECO_SETUP_REPAIR is 0: the nets that it
# changes are routed again from new global routes, which on base's fifth pass ran longer than the
# wires that the repair had timed, and setup after the ECO was worse than before it.
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  step_done "setup repair"
}

# Release the port buffers before hold repair, which stops with RSZ-3009 when it cannot place a
# delay cell between a port and its held buffer
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
step_done "hold repair"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# Take the wires off every net whose pins changed or whose cells moved or were resized
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set inst [$iterm getInst]
    set cell [$inst getName]
    set changed [expr {![dict exists $before $cell]
      || [dict get $before $cell] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
  }
  if {$changed} {
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [llength $touched] nets rerouted"

# Route the unwired nets globally, with the routing stage's settings. The router passes over every
# net that keeps its detailed wires. An incremental route is not used, because one opened on the
# loaded database holds no routes: setup repair stopped on it (GRT-0703) and it rerouted no net.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
step_done "placement and global route"

# Route the changes
set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route {*}$route_args -output_drc $drc_report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
step_done "detailed route"

# Repair antennas with diodes while the count falls. The repair reroutes its nets globally, and
# without -allow_congestion the detailed router refuses the result (DRT-0352), as the arms' held
# back tracks leave a few gcells over.
set antennas [check_antennas]
puts "eco: after routing antenna $antennas nets"
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS) && $antennas > 0} {incr round} {
  repair_antennas -diode_only -allow_congestion
  set drc_report $::env(REPORTS_DIR)/eco_antenna_drc_$round.rpt
  detailed_route {*}$route_args -output_drc $drc_report
  set count [check_antennas]
  puts "eco: antenna round $round, $antennas to $count nets"
  step_done "antenna round $round"
  if {$count >= $antennas} {
    set antennas $count
    break
  }
  set antennas $count
}

# Reroute the nets of the router's last violations from new global routes
source $flow_dir/drc_cleanup.tcl
set drc_report [drc_cleanup $drc_report $::env(REPORTS_DIR)/eco_cleanup $::env(ECO_CLEANUP_ROUNDS) \
  [list -droute_end_iter $::env(ECO_CLEANUP_END_ITERATION) -verbose 1]]
puts "eco: after cleanup [drc_report_count $drc_report] violations in [file tail $drc_report]"
set antennas [check_antennas]
puts "eco: after cleanup antenna $antennas nets"
step_done "cleanup"

# Fill, reconnect the supplies and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the saved block on its new wires
read_parasitics $::env(RESULTS_DIR)/6_1_fill.odb eco_after
report_state "after eco"
puts "eco: after eco antenna $antennas nets"
step_done "extraction and timing after"
