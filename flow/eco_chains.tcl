# Timing ECO on the routed block, fifth stage: shorten the stages on the failing paths that the
# closing rounds' sizing cannot, each round followed by a closing round, then the fourth stage's
# route repairs while violations remain (flow/route_repair.tcl), then fill. It starts from the
# fourth stage's database (flow/eco_repair.tcl), which make saves as 5_7_eco_repair.odb, and
# writes 6_1_fill.odb, or that database again where its route ends with more violations.
#
# Setup repair's rebuffering leaves buffers in series where each drives only the next: on the
# mended RTL's base after the repair stage (runs record Layout of the mended RTL), the path into
# u_entries.valid[153] ran through rebuffer37408, rebuffer37405 and rebuffer37353, three
# sg13g2_buf_16 within 20 um of each other, for 0.34 ns. Such a buffer is removed, and the buffer
# before it then drives its loads.

# Up to chain_rounds rounds, each on the paths of the chain_paths worst failing endpoints. They are
# set here rather than in flow/config.mk, which every earlier stage depends on.
set chain_rounds 4
set chain_paths 400

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_repair.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source [file join $::flow_dir route_repair.tcl]
remove_fillers
note_cells
# The cells that the stage starts with; the ones it adds may be moved off a route's violations
set stage_cells $::before
set last_fault_boxes {}
set held [port_buffers]
puts "eco: [llength $held] port buffers"

# Let the closing rounds delay the clock of a register whose outputs have 0.45 ns of setup slack,
# where the earlier stages ask for 1.0. One delay cell and its tree buffer delay a clock by about
# 0.23 ns at slow. On base after the first form of this stage most of the 19 misses were the
# entry manager's valid flops, with 0.48 to 0.63 ns to spare at their outputs.
set ::env(ECO_SKEW_OUT) 0.45

# The fourth stage names its last route's violation report in its log
set repair_log $::env(LOG_DIR)/5_7_eco_repair.log
lassign [last_route $repair_log] last_report start_antennas
if {$last_report eq ""} {
  utl::error FLW 60 "eco_chains: $repair_log names no last violation report"
}
set handoff [open $::env(RESULTS_DIR)/5_7_eco_repair.drc w]
puts $handoff $last_report
close $handoff
set drc_report [stage_start 5_7_eco_repair.drc eco_chains.tcl]
set start_report $drc_report

# Read the chain_paths worst failing endpoints' paths for three kinds of slow stage, each by the
# pin names, since a removed buffer takes its nets with it:
# - chain: a buffer that setup repair, placement or fanout repair added (rebuffer*, place*, fanout*,
#   wire*) whose input net has a buffer as its driver and no other load. On base after the first
#   form of this stage the worst path still ran through place25723 (buf_4), rebuffer37087 (buf_1)
#   and place25722 (buf_1) for 0.50 ns.
# - long wire: a load whose wire from the path's driver takes more than chain_wire_delay ns over
#   more than chain_wire_length um. It gets a buffer half way along the net's global route, off
#   the macros. The second worst path there had 0.81 ns from place31680 north of bank 3 to the
#   snoop's syndrome gates west of bank 2, whose route detours through the west arm, which
#   sizing cannot shorten because the closing rounds place no buffer. A buffer at the straight
#   midpoint was legalized between banks 2 and 3, and the bridge to its old route crossed bank 3
#   on Metal4 (shorts to the macro's supply pins that the router kept).
# - weak gate: a gate that exists in one size only and takes more than chain_gate_delay ns. It
#   gets a buffer beside it, which then drives its net. On the worst path a sg13g2_nand3b_1 took
#   0.40 ns into a wire of 100 um.
set chain_prefixes {rebuffer* place* fanout* wire*}
set chain_wire_delay 0.1
set chain_wire_length 100
set chain_gate_delay 0.3
proc single_size {master} {
  if {![regexp {^(.*)_\d+$} $master -> base]} {
    return 0
  }
  expr {[llength [get_lib_cells -quiet */${base}_*]] == 1}
}
proc is_chain_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] || $inst in $::held} {
    return 0
  }
  foreach prefix $::chain_prefixes {
    if {[string match $prefix [$inst getName]]} {
      return 1
    }
  }
  return 0
}
# The point half way along a net's global route between two pins, at the centre of a guide that
# lies off the macros. The guides are joined where they touch, whatever their layer.
proc macro_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc box_gap {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}
proc route_midpoint {guides from to} {
  set boxes [lmap guide $guides {lrange $guide 2 5}]
  set count [llength $boxes]
  if {$count == 0} {
    return ""
  }
  set centres [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }]
  lassign [lmap point [list $from $to] {
    set best 0
    for {set i 1} {$i < $count} {incr i} {
      if {[box_gap [lindex $boxes $i] {*}$point] < [box_gap [lindex $boxes $best] {*}$point]} {
        set best $i
      }
    }
    set best
  }] source target

  # Shortest path over touching guides, by the distance between their centres
  set distance [lrepeat $count -1]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $source 0
  while 1 {
    set node -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] >= 0
          && ($node < 0 || [lindex $distance $i] < [lindex $distance $node])} {
        set node $i
      }
    }
    if {$node < 0 || $node == $target} {
      break
    }
    lset done $node 1
    lassign [lindex $boxes $node] ax0 ay0 ax1 ay1
    lassign [lindex $centres $node] ax ay
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      lassign [lindex $boxes $i] bx0 by0 bx1 by1
      if {$ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
        continue
      }
      lassign [lindex $centres $i] bx by
      set length [expr {[lindex $distance $node] + abs($bx - $ax) + abs($by - $ay)}]
      if {[lindex $distance $i] < 0 || $length < [lindex $distance $i]} {
        lset distance $i $length
        lset previous $i $node
      }
    }
  }
  if {[lindex $distance $target] < 0} {
    return ""
  }
  set path [list $target]
  while {[lindex $path 0] != $source} {
    set path [linsert $path 0 [lindex $previous [lindex $path 0]]]
  }

  # The guide nearest half way that lies off the macros
  set half [expr {[lindex $distance $target] / 2.0}]
  set best ""
  foreach node $path {
    lassign [lindex $centres $node] x y
    set inside 0
    foreach box $::macros {
      if {[box_gap $box $x $y] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside && ($best eq "" || abs([lindex $distance $node] - $half) < abs([lindex $distance $best] - $half))} {
      set best $node
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lindex $centres $best]
}
set macros [macro_boxes]

proc slow_stages {} {
  set chains {}
  set wires [dict create]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::chain_paths \
                  -endpoint_path_count 1 -slack_max 0] {
    set last_pin ""
    set last_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        set last_pin ""
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set last_pin ""
        continue
      }
      if {[$iterm isOutputSignal]} {
        set master [[$inst getMaster] getName]
        if {$last_pin ne "" && [$last_pin getInst] eq $inst && $arrival - $last_arrival > $::chain_gate_delay
            && ![[$inst getMaster] isBlock] && ![is_buffer $inst] && [single_size $master]} {
          dict set gates [$iterm getName] [format %.3f [expr {$arrival - $last_arrival}]]
        }
        set last_pin $iterm
        set last_arrival $arrival
        continue
      }
      if {$last_pin ne "" && [$last_pin getNet] eq $net && ![[$inst getMaster] isBlock]} {
        lassign [$last_pin getAvgXY] found x0 y0
        lassign [$iterm getAvgXY] found x1 y1
        set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$arrival - $last_arrival > $::chain_wire_delay && $length > $::chain_wire_length} {
          dict set wires [$iterm getName] [list [$net getName] [list $x0 $y0] [list $x1 $y1]]
        }
      }
      if {[is_chain_buffer $inst]} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$driver ne "" && $loads == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          lappend chains [$inst getName]
        }
      }
      set last_pin $iterm
      set last_arrival $arrival
    }
  }
  set chains [lsort -unique $chains]
  # The input of a removed chain buffer needs no buffer of its own
  foreach name [dict keys $wires] {
    if {[lindex [split $name /] 0] in $chains} {
      dict unset wires $name
    }
  }
  return [list $chains $wires $gates]
}

proc shorten_stages {label name} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
  estimate_parasitics -placement
  read_parasitics $::env(RESULTS_DIR)/5_4_eco_round.odb eco_round
  report_state "before $label"
  lassign [slow_stages] chains wires gates
  puts "eco: $label [llength $chains] chain buffers: $chains"
  puts "eco: $label [dict size $wires] long wires: [dict keys $wires]"
  puts "eco: $label [dict size $gates] weak gates: $gates"
  if {[llength $chains] + [dict size $wires] + [dict size $gates] == 0} {
    return 0
  }
  note_cells

  # Give the net that a removed buffer leaves behind the global routes of both its nets, so that
  # no pin needs a bridge to the route that it kept
  set group [dict create]
  foreach buffer $chains {
    set nets {}
    foreach iterm [[$::block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend nets [$net getName]
      }
    }
    set members $nets
    foreach net $nets {
      if {[dict exists $group $net]} {
        lappend members {*}[dict get $group $net]
      }
    }
    set members [lsort -unique $members]
    foreach net $members {
      dict set group $net $members
    }
  }
  set routes [dict create]
  foreach {net members} $group {
    set guides {}
    foreach member $members {
      lappend guides {*}[guide_list [$::block findNet $member]]
    }
    dict set routes $net [lsort -unique $guides]
    dict set ::guide_snapshot $net [dict get $routes $net]
  }

  # remove_buffers with no name removes every buffer, so it is called only with names
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }

  # The buffer on a long wire drives every load of the net within chain_wire_length um of the
  # path's load, and takes the net's route from there on as well. Such loads are often a cluster
  # at the far end: with only the path's load moved, the net still ran all the way to the others.
  set wire_routes {}
  set moved [dict create]
  set placed 0
  foreach {pin_name wire} $wires {
    if {[dict exists $moved $pin_name]} {
      continue
    }
    lassign $wire net_name from to
    set guides [expr {[dict exists $routes $net_name] ? [dict get $routes $net_name] : [guide_list [$::block findNet $net_name]]}]
    set location [route_midpoint $guides $from $to]
    if {$location eq ""} {
      puts "eco: $label no route found for $pin_name, left as it is"
      continue
    }
    lassign $to x y
    set reach [ord::microns_to_dbu $::chain_wire_length]
    set loads {}
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) <= $reach} {
        lappend loads [get_pins [$iterm getName]]
        dict set moved [$iterm getName] 1
      }
    }
    lassign $location x y
    insert_buffer -load_pins $loads -buffer_cell $::env(ECO_DRIVE_CELL) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_wire -net_name eco_wire_net
    lappend wire_routes [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] $guides
    puts "eco: $label $pin_name and [expr {[llength $loads] - 1}] more loads behind a buffer at ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um"
    incr placed
  }

  set drivers [dict create]
  foreach pin_name [dict keys $gates] {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    dict set drivers [[$iterm getNet] getName] [list [get_nets -of_objects $pin] $iterm]
  }
  buffer_beside_drivers $drivers
  estimate_parasitics -placement
  unwire_changes $label
  lappend ::kept_guides {*}$wire_routes
  set ::drc_report [route_changes $name]
  set ::guide_snapshot [dict create]
  return [expr {[llength $chains] + $placed + [dict size $gates]}]
}

for {set round 1} {$round <= $chain_rounds} {incr round} {
  set removed [shorten_stages "chain round $round" chains_$round]
  set repaired [timing_round "closing round after chain round $round" chains_closing_$round 1]
  if {[check_antennas] > 0} {
    closing_antennas "antenna round after chain round $round"
  }
  step_done "chain round $round"
  if {$removed == 0 && !$repaired} {
    break
  }
}
repair_stage_route chain
set antennas [check_antennas]
set violations [drc_report_count $drc_report]
puts "eco: the last route left $violations violations in [file tail $drc_report], antenna $antennas nets"
if {$violations > [drc_report_count $start_report]} {
  keep_stage_start 5_7_eco_repair.odb $start_report $start_antennas $violations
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
