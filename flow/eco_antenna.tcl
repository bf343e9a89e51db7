# Timing ECO on the routed block, second stage: antenna diodes while their count falls. It starts
# from the first stage's database (flow/eco.tcl) and writes 5_5_eco_antenna.odb, from which the
# third stage (flow/eco_closing.tcl) runs the closing rounds, so that a change to one stage repeats
# only that stage and the ones after it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
note_cells

set drc_report [stage_start 5_4_eco_route.drc eco_antenna.tcl]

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

# Save the database and name the last route's violation report for the third stage
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_antenna.odb
set handoff [open $::env(RESULTS_DIR)/5_5_eco_antenna.drc w]
puts $handoff $drc_report
close $handoff
