# Timing ECO on the routed block, fourth stage: leaf buffers for register clock pins over the
# clock slew limit, and the repair of the last route's violations, each followed by a closing
# round, then fill. It starts from the third stage's database (flow/eco_closing.tcl) and writes
# 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_closing.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source [file join $::flow_dir route_repair.tcl]
remove_fillers
note_cells
# The cells that the stage starts with; the ones it adds may be moved off a route's violations
set stage_cells $::before
set last_fault_boxes {}
set held [port_buffers]
puts "eco: [llength $held] port buffers"
set drc_report [stage_start 5_6_eco_closing.drc eco_repair.tcl]

# Give a register whose clock pin is over ECO_CLOCK_SLEW at slow on the extracted wires a leaf
# buffer beside it, which takes the loads of its net within ECO_CLOCK_GROUP of it as well (its
# diodes among them, which would otherwise keep the long wire). The first stage does this only on
# branch nets; on the eighth pass one slot clock's leaf buffer drove six registers on both sides
# of bank 2's check macro over 985 um of wire, and sign-off read 181 ps at typ_1p20V_25C
# (against 150) at the far register, 249.5 ps at slow on the ECO's extraction. A register driven
# by a closing round's clock delay cell gets one as well.
proc clock_leaf_buffers {label} {
  set limit $::env(ECO_CLOCK_SLEW)
  set group [ord::microns_to_dbu $::env(ECO_CLOCK_GROUP)]
  set done [dict create]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $done [$iterm getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 45 "$label: the clock net [$net getName] of [$iterm getName] has no driver"
    }
    lassign [$iterm getAvgXY] found x y
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $group} {
        lappend loads [$other getName]
      }
    }
    foreach load $loads {
      dict set done $load 1
    }
    # Each pin is found by its own name: a list of names whose instances carry escaped brackets
    # found no pin (RSZ-3015, no loads) on the delay cells' nets
    insert_buffer -load_pins [lmap load $loads {get_pins $load}] -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_leaf_eco -net_name clknet_leaf_eco
    if {[$iterm getNet] eq $net} {
      utl::error FLW 46 "$label: [$iterm getName] is still on [$net getName] after its leaf buffer"
    }
    incr count
    puts "eco: $label [$iterm getName] at [format %.1f [expr {$slew * 1e3}]] ps, leaf buffer for [llength $loads] loads of [$net getName]"
  }
  return $count
}
# The new leaf nets are routed with the first repair's route below, since every route of this
# stage works on bank 3's corner as long as the router's cluster stays there.
estimate_parasitics -placement
read_parasitics $::env(RESULTS_DIR)/5_6_eco_closing.odb eco_clock
note_cells
set leaves [clock_leaf_buffers "clock leaves"]
if {$leaves > 0} {
  unwire_changes "clock leaves"
}
step_done "clock leaves"

# Each round repairs the route if the last one left violations (or new leaf nets wait for their
# route), and then runs a closing round; the rounds end when neither changes anything. On the
# eighth pass the new global routes of the first repair took setup to -3.813 ns, and the closing
# rounds after it to -0.692 ns and on.
# When a round changes nothing, it has read the extracted wires of the routed database as it
# stands, and a register clock pin that the rounds' clock delays and their arrival-bar repair left
# over ECO_CLOCK_SLEW gets a leaf buffer then, which the next round routes: on the eighth pass
# final's u_buffer.g_group[0].g_slot[1].data_q[54] read 269.6 ps at slow on the stage's result
# and 158.1 ps at typ_1p20V_25C at sign-off (47461a9), after the leaf buffers of the stage's start.
set leaves_pending [expr {$leaves > 0}]
for {set pass 1} {$pass <= $::env(ECO_REPAIR_ROUNDS)} {incr pass} {
  set rerouted 0
  if {[drc_report_count $drc_report] > 0 || $leaves_pending} {
    repair_route_faults "route repair $pass"
    set rerouted 1
    set leaves_pending 0
  }
  set repaired [timing_round "closing round after route repair $pass" repair_closing_$pass 1]
  if {[check_antennas] > 0} {
    closing_antennas "antenna round after route repair $pass"
  }
  step_done "route repair $pass"
  if {!$rerouted && !$repaired} {
    note_cells
    if {$pass == $::env(ECO_REPAIR_ROUNDS) || [clock_leaf_buffers "clock leaves after round $pass"] == 0} {
      break
    }
    unwire_changes "clock leaves after round $pass"
    set leaves_pending 1
  }
}
set antennas [check_antennas]
puts "eco: the last route left [drc_report_count $drc_report] violations in [file tail $drc_report], antenna $antennas nets"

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
