# Timing ECO on the routed block, fifth stage: remove the chains of buffers that setup repair strung
# on the failing paths, each round followed by a closing round, then fill. It starts from the
# fourth stage's database (flow/eco_repair.tcl), which make saves as 5_7_eco_repair.odb, and
# writes 6_1_fill.odb.
#
# Setup repair's rebuffering leaves buffers in series where each drives only the next: on the
# mended RTL's base after the repair stage (runs record Layout of the mended RTL), the path into
# u_entries.valid[153] ran through rebuffer37408, rebuffer37405 and rebuffer37353, three
# sg13g2_buf_16 within 20 um of each other, for 0.34 ns. A buffer is removed where it is a
# rebuffer* cell on a failing path whose input net is driven by a buffer and has no other load;
# the buffer before it then drives its loads.

# Up to chain_rounds rounds, each on the paths of the chain_paths worst failing endpoints. They are
# set here rather than in flow/config.mk, which every earlier stage depends on.
set chain_rounds 4
set chain_paths 400

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_repair.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
remove_fillers
note_cells
set held [port_buffers]
puts "eco: [llength $held] port buffers"

# The fourth stage names its last route's violation report in its log
set repair_log $::env(LOG_DIR)/5_7_eco_repair.log
set last_report ""
set file [open $repair_log]
while {[gets $file line] >= 0} {
  if {[regexp {^eco: the last route left \d+ violations in (\S+), antenna} $line -> name]} {
    set last_report $::env(REPORTS_DIR)/$name
  }
}
close $file
if {$last_report eq ""} {
  utl::error FLW 60 "eco_chains: $repair_log names no last violation report"
}
set handoff [open $::env(RESULTS_DIR)/5_7_eco_repair.drc w]
puts $handoff $last_report
close $handoff
set drc_report [stage_start 5_7_eco_repair.drc eco_chains.tcl]

# The rebuffer* cells on the chain_paths worst failing endpoints' paths whose input net has a
# buffer as its driver and no other load
proc chain_buffers {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::chain_paths \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match rebuffer* [$inst getName]] || ![is_buffer $inst] || $inst in $::held} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver ""
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$driver ne "" && $loads == 1 && [is_buffer $driver]} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc remove_chains {label name} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
  estimate_parasitics -placement
  read_parasitics $::env(RESULTS_DIR)/5_4_eco_round.odb eco_round
  report_state "before $label"
  set names [chain_buffers]
  puts "eco: $label [llength $names] chain buffers: $names"
  # remove_buffers with no name removes every buffer, so it is called only with names
  if {[llength $names] == 0} {
    return 0
  }
  note_cells
  remove_buffers {*}$names
  estimate_parasitics -placement
  unwire_changes $label
  set ::drc_report [route_changes $name]
  return [llength $names]
}

for {set round 1} {$round <= $chain_rounds} {incr round} {
  set removed [remove_chains "chain round $round" chains_$round]
  set repaired [timing_round "closing round after chain round $round" chains_closing_$round 1]
  if {[check_antennas] > 0} {
    closing_antennas "antenna round after chain round $round"
  }
  step_done "chain round $round"
  if {$removed == 0 && !$repaired} {
    break
  }
}
set antennas [check_antennas]
set violations [drc_report_count $drc_report]
puts "eco: the last route left $violations violations in [file tail $drc_report], antenna $antennas nets"
if {$violations > 0} {
  utl::error FLW 61 "eco_chains: the last route left $violations violations in $drc_report"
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
