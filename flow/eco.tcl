# Timing ECO on the routed block, first stage: leaf and drive buffers, setup and hold repair in up
# to ECO_ROUNDS rounds on extracted wires, each routed incrementally. It writes 5_4_eco_route.odb,
# from which the second stage (flow/eco_closing.tcl) adds the antenna diodes and the closing rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
remove_fillers
note_cells

# Time the routed block on its own wires. New and changed nets are estimated from placement.
estimate_parasitics -placement
read_parasitics $::env(RESULTS_DIR)/5_route.odb eco_before
report_state routed
puts "eco: routed antenna [check_antennas] nets"
step_done "extraction and timing before"

# Give a register its own leaf buffer where the tree left it on a branch net, among the leaf
# buffers, farther than the tree's buffer distance from the branch buffer. Such a register broke
# the clock slew limit at typ_1p20V_25C (403 ps on base, 472 um from its branch buffer), and a
# leaf buffer beside it gives it the latency of its neighbours, which sit behind leaf buffers.
set reach [ord::microns_to_dbu $::env(CTS_BUF_DISTANCE)]
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set branches 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr branches
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || $branches == 0} {
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr {[$box xMin] + [$box getDX] / 2}]
  set driver_y [expr {[$box yMin] + [$box getDY] / 2}]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set offset [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$offset <= $reach} {
      continue
    }
    insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_leaf_eco -net_name clknet_leaf_eco
    incr leaf_buffers
    puts "eco: leaf buffer for [$iterm getName], [format %.0f [ord::dbu_to_microns $offset]] um from [$driver getName]"
  }
}
puts "eco: $leaf_buffers registers given a leaf buffer"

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

# Repair slew and capacitance on the extracted wires. The repair_design step is not used here,
# because its buffers split a long net in the middle and the far part was routed afresh: on base
# in the first trial of this ECO one such part ran 0.48 pF to bank 2's A_DIN[43] (-1.62 ns).
# The port buffers, which placement marked do-not-touch, are released first and held again after.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
buffer_drivers "round 1"
buffer_slow_stages "round 1"
step_done "buffers beside drivers"

# Keep the port buffers out of buffer removal
set held [port_buffers]
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "eco: [llength $held] port buffers held"

# Repair setup, then hold. ECO_SETUP_ARGS keeps the setup repair to sizing and pin swaps: a new
# buffer or a cloned gate needs new nets, whose global routes through the crowded spine ran longer
# than the repair had timed, and setup after the ECO was worse than before it on base's fifth pass.
# Resizing a cell reroutes only its own nets, and each later round times the new wires.
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ECO_SETUP_ARGS) -verbose
  step_done "setup repair"
}

# Delay the hold misses with setup slack to spare at their loads first. The hold repair puts its
# delay cell at the driver, which for an input port is on the port's own net: on base's seventh
# pass it put one on upd2_req_data[26], and the reroute of that net left a Metal3 spacing fault
# at the pin.
delay_hold_loads "round 1 before the repair"

# Release the port buffers before hold repair, which stops with RSZ-3009 when it cannot place a
# delay cell between a port and its held buffer
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
delay_hold_loads "round 1"
step_done "hold repair"

unwire_changes "round 1"
source $::env(PRE_GLOBAL_ROUTE_TCL)
set drc_report [route_changes round_1]
step_done "route of round 1"

# Repair again on the extracted wires of the last round while anything fails and rounds are left
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {![timing_round "round $round" round_$round]} {
    break
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb

# Name the last route's violation report for the second stage
set handoff [open $::env(RESULTS_DIR)/5_4_eco_route.drc w]
puts $handoff $drc_report
close $handoff
