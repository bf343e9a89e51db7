# Timing ECO on the routed block, sixth stage: more drive on the failing paths
#
# The closing rounds hold the port buffers during setup repair, and their sizing left slow
# placement buffers as they were. On base of the mended RTL after the chain stage the last two
# misses (-0.077 ns each) were a port path whose input buffer, a sg13g2_buf_1, took 0.42 ns into
# three loads 280 um away, and a clock gate's enable behind place27060 (sg13g2_buf_1, 0.26 ns),
# place26803 (sg13g2_buf_4, 0.36 ns into eight loads) and place26802 (sg13g2_buf_2, 0.32 ns).
# Every buffer on the worst failing paths that takes more than size_delay ns, port buffers
# included, gets the next size up that the table below gives, and every gate there as slow that
# has no larger size gets a buffer beside it. With the buffers alone, a trial left the port path
# at -0.026 ns behind a sg13g2_nand2_2 that took 0.33 ns into 250 um. A closing round follows
# each round, and the fourth stage's route repairs follow the rounds while violations remain
# (flow/route_repair.tcl). It starts from the fifth stage's database (flow/eco_chains.tcl), which
# make saves as 5_8_eco_chains.odb, and writes 6_1_fill.odb, or that database again where its
# route ends with more violations.
set size_rounds 3
set size_paths 400
set size_delay 0.25
set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_chains.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source [file join $::flow_dir route_repair.tcl]
remove_fillers
note_cells
# The cells that the stage starts with; the ones it adds may be moved off a route's violations
set stage_cells $::before
set last_fault_boxes {}
set held [port_buffers]
puts "eco: [llength $held] port buffers"

# The fifth stage names its last route's violation report in its log
set chains_log $::env(LOG_DIR)/5_8_eco_chains.log
lassign [last_route $chains_log] last_report start_antennas
if {$last_report eq ""} {
  utl::error FLW 62 "eco_sizing: $chains_log names no last violation report"
}
set handoff [open $::env(RESULTS_DIR)/5_8_eco_chains.drc w]
puts $handoff $last_report
close $handoff
set drc_report [stage_start 5_8_eco_chains.drc eco_sizing.tcl]
set start_report $drc_report

# The buffers on the failing paths slower than size_delay, other than the clock tree's, the delay
# cells and the hold repair's, with their next size, and the gates there as slow that have no
# larger size, each of which gets a buffer beside it to drive its net. A gate is at its largest
# size when no cell of its family has a larger drive number.
proc largest_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return 0
  }
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\\d+)$" [get_property $cell name] -> other] && $other > $drive} {
      return 0
    }
  }
  return 1
}
proc slow_stages {} {
  set buffers [dict create]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::size_paths \
                  -endpoint_path_count 1 -slack_max 0] {
    set last_inst ""
    set last_arrival 0.0
    set last_clock 0
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$iterm eq "NULL"} {
        set last_inst ""
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set net [$iterm getNet]
      set clock [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
      if {[$iterm isOutputSignal] && $inst eq $last_inst && !$last_clock && !$clock && $net ne "NULL"
          && $arrival - $last_arrival > $::size_delay && ![[$inst getMaster] isBlock]} {
        set delay [format %.3f [expr {$arrival - $last_arrival}]]
        if {[dict exists $::next_size $master]} {
          if {![string match clk* [$inst getName]] && ![string match hold* [$inst getName]]} {
            dict set buffers [$inst getName] [list $master $delay]
          }
        } elseif {![is_buffer $inst] && [largest_size $master]} {
          dict set gates [$iterm getName] [list $master $delay]
        }
      }
      set last_inst $inst
      set last_arrival $arrival
      set last_clock $clock
    }
  }
  return [list $buffers $gates]
}

proc size_round {label name} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
  estimate_parasitics -placement
  read_parasitics $::env(RESULTS_DIR)/5_4_eco_round.odb eco_round
  report_state "before $label"
  lassign [slow_stages] buffers gates
  puts "eco: $label [dict size $buffers] slow buffers: $buffers"
  puts "eco: $label [dict size $gates] slow gates at their largest size: $gates"
  if {[dict size $buffers] + [dict size $gates] == 0} {
    return 0
  }
  note_cells

  # Buffer first: after replace_cell the resizer stopped on the parasitics read (EST-0104)
  set drivers [dict create]
  foreach pin_name [dict keys $gates] {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    dict set drivers [[$iterm getNet] getName] [list [get_nets -of_objects $pin] $iterm]
  }
  buffer_beside_drivers $drivers
  foreach {inst_name value} $buffers {
    lassign $value master delay
    replace_cell $inst_name [dict get $::next_size $master]
  }
  estimate_parasitics -placement
  unwire_changes $label
  set ::drc_report [route_changes $name]
  return [expr {[dict size $buffers] + [dict size $gates]}]
}

for {set round 1} {$round <= $size_rounds} {incr round} {
  set sized [size_round "size round $round" sizes_$round]
  set repaired [timing_round "closing round after size round $round" sizes_closing_$round 1]
  if {[check_antennas] > 0} {
    closing_antennas "antenna round after size round $round"
  }
  step_done "size round $round"
  if {$sized == 0 && !$repaired} {
    break
  }
}
repair_stage_route size
set antennas [check_antennas]
set violations [drc_report_count $drc_report]
puts "eco: the last route left $violations violations in [file tail $drc_report], antenna $antennas nets"
if {$violations > [drc_report_count $start_report]} {
  keep_stage_start 5_8_eco_chains.odb $start_report $start_antennas $violations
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
