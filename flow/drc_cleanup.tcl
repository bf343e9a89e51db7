# Reroute the nets of the detailed router's last violations

# The detailed router's own passes rip up and reroute inside the global route's guides, so a net
# whose guide runs through a crowded stretch keeps meeting the same neighbours there. Each round
# here takes the wires off every signal net named in the router's last report, routes those nets
# globally again around the wires that stay, and routes them in detail. The rounds end when no
# violation is left, when a round removes none, or after ECO_CLEANUP_ROUNDS.

# The signal nets named in a report of the detailed router. The names keep their escapes, as the
# database stores them, so the line is split on blanks rather than read as a list.
proc drc_report_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match "net:*" $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

proc drc_report_count {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# report: the last report of the detailed router; prefix: the path stem of each round's report.
# Returns the report of the last round.
proc drc_cleanup {report prefix rounds route_args} {
  set block [ord::get_db_block]
  set count [drc_report_count $report]
  for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
    set names [drc_report_nets $report]
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 31 "drc_cleanup: net $name of $report is not in the design"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets $net
    }
    puts "drc_cleanup: round $round, $count violations, [llength $nets] nets rerouted"
    if {[llength $nets] == 0} {
      break
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file ${prefix}_congestion_$round.rpt
    set next ${prefix}_$round.rpt
    detailed_route {*}$route_args -output_drc $next
    set after [drc_report_count $next]
    puts "drc_cleanup: round $round, $count to $after violations"
    set report $next
    if {$after >= $count} {
      set count $after
      break
    }
    set count $after
  }
  return $report
}
