# Timing ECO on the routed block, second stage: antenna diodes while their count falls, then up
# to four closing rounds of repair on extracted wires, each followed by diodes for the nets that it
# rerouted, then fill. It starts from the first stage's database (flow/eco.tcl), so that a change
# here repeats only this stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
note_cells

# The port buffers, which the closing rounds hold during setup repair as the first stage does
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] port buffers"

# The first stage's last violation report, and the global router's settings. The global route
# here routes no net, since every net has its detailed wires, and sets the router up for the
# antenna repair as the first stage's last route left it.
set handoff [open $::env(RESULTS_DIR)/5_4_eco_route.drc]
set drc_report [string trim [read $handoff]]
close $handoff
if {![file exists $drc_report]} {
  utl::error FLW 42 "eco_closing.tcl: the first stage's violation report $drc_report is missing"
}
puts "eco: first stage left [drc_report_count $drc_report] violations in [file tail $drc_report]"
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_closing_start.rpt
step_done "loading"

# Repair antennas with diodes while the count falls. The repair routes its nets globally again,
# and on base at 0355548 those routes ran through the corner of the spine beside row 3, where
# three rounds left 92, 162 and 232 router violations and setup fell from -0.085 to -0.635 ns.
# Each net given a diode therefore keeps its global route from before the repair, with a bridge
# to the diode, as in the timing rounds. Without -allow_congestion the repair stops with
# DRT-0352, because the arms' held back tracks leave a few gcells over.
set antennas [check_antennas]
puts "eco: after routing antenna $antennas nets"
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS) && $antennas > 0} {incr round} {
  note_cells
  snapshot_guides
  repair_antennas -diode_only -allow_congestion
  unwire_changes "antenna round $round"
  set drc_report [route_changes antenna_$round]
  set count [check_antennas]
  puts "eco: antenna round $round, $antennas to $count nets"
  step_done "antenna round $round"
  if {$count >= $antennas} {
    set antennas $count
    break
  }
  set antennas $count
}
set ::guide_snapshot [dict create]

# Reroute the nets of the router's last violations from new global routes
set drc_report [drc_cleanup $drc_report $::env(REPORTS_DIR)/eco_cleanup $::env(ECO_CLEANUP_ROUNDS) \
  [list -droute_end_iter $::env(ECO_CLEANUP_END_ITERATION) -verbose 1]]
puts "eco: after cleanup [drc_report_count $drc_report] violations in [file tail $drc_report]"
set antennas [check_antennas]
puts "eco: after cleanup antenna $antennas nets"
step_done "cleanup"

# Repair again after the diodes and the cleanup, in up to four closing rounds, each followed by
# diodes for the nets that it rerouted. On the lanes' base the diodes and the cleanup's fresh
# routes took setup from -0.085 to -0.394 ns and slew from 6 to 16 pins, three buffers of the
# placement driving 0.33 to 0.48 pF from beside row 1 to the strip, and one closing round left
# -0.133 ns. On the seventh pass two closing rounds took base from -0.479 to -0.057 ns and left
# two nets over the antenna ratio.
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
for {set round 1} {$round <= 4} {incr round} {
  set repaired [timing_round "closing round $round" closing_$round]
  set antennas [check_antennas]
  puts "eco: after closing round $round [drc_report_count $drc_report] violations, antenna $antennas nets"
  if {$antennas > 0} {
    set antennas [closing_antennas "closing antenna round $round"]
  }
  if {!$repaired} {
    break
  }
}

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
