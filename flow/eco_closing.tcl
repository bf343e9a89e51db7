# Timing ECO on the routed block, third stage: up to four closing rounds of repair on extracted
# wires, each followed by diodes for the nets that it rerouted. It starts from the second stage's
# database (flow/eco_antenna.tcl) and writes 5_6_eco_closing.odb for the fourth (flow/eco_repair.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_antenna.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
note_cells

# The port buffers, which the closing rounds hold during setup repair as the first stage does
set held [port_buffers]
puts "eco: [llength $held] port buffers"
set drc_report [stage_start 5_5_eco_antenna.drc eco_closing.tcl]

set antennas [check_antennas]
puts "eco: after the second stage antenna $antennas nets"

# Repair again after the diodes and the cleanup, in up to four closing rounds, each followed by
# diodes for the nets that it rerouted. On the lanes' base the diodes and the cleanup's fresh
# routes took setup from -0.085 to -0.394 ns and slew from 6 to 16 pins, three buffers of the
# placement driving 0.33 to 0.48 pF from beside row 1 to the strip, and one closing round left
# -0.133 ns. On the seventh pass two closing rounds took base from -0.479 to -0.057 ns and left
# two nets over the antenna ratio.
for {set round 1} {$round <= 4} {incr round} {
  set repaired [timing_round "closing round $round" closing_$round 1]
  set antennas [check_antennas]
  puts "eco: after closing round $round [drc_report_count $drc_report] violations, antenna $antennas nets"
  if {$antennas > 0} {
    set antennas [closing_antennas "closing antenna round $round"]
  }
  if {!$repaired} {
    break
  }
}

# Save the database and name the last route's violation report for the fourth stage
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_closing.odb
set handoff [open $::env(RESULTS_DIR)/5_6_eco_closing.drc w]
puts $handoff $drc_report
close $handoff
puts "eco: after the closing rounds [drc_report_count $drc_report] violations, antenna $antennas nets"
