# Register clock-pin slew at the typical corner

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

# Load the typical corner and the constraints with the tree built
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take extracted, global-route or placement parasitics
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "extracted from $::env(FLOW_SPEF)"
} elseif {[info exists ::env(FLOW_GLOBAL_ROUTE)] && $::env(FLOW_GLOBAL_ROUTE)} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source [file join [file dirname [info script]] fastroute.tcl]
  source [file join [file dirname [info script]] global_route.tcl]
  puts "clock_slew: routing globally"
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "from placement"
}
puts "clock_slew: [$block getName] from $::env(FLOW_ODB) at typ_1p20V_25C, parasitics $parasitics"

# Read the slew at every clock pin of a standard-cell register
set rows {}
set missing 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getBTerms] ne ""} {
    fail "[get_full_name $pin] hangs on a clock port's net, so there is no tree"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew == 0.0} {
    incr missing
    continue
  }
  lappend rows [list [expr {$slew * 1000.0}] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  fail "no register clock pin has a slew"
}
set rows [lsort -real -decreasing -index 0 $rows]

# Print the worst pins and the count over the sign-off limit of 150 ps
set over [llength [lmap row $rows { if {[lindex $row 0] > 150.0} { set row } else { continue } }]]
puts "clock_slew: [llength $rows] register clock pins, worst [format %.1f [lindex $rows 0 0]] ps, $over over 150 ps, $missing without a slew"
foreach row [lrange $rows 0 9] {
  puts "clock_slew: [format %6.1f [lindex $row 0]] ps [lindex $row 1]"
}

# Measure how far each leaf buffer of the tree sits from its registers
set offsets {}
foreach net [$block getNets] {
  set driver ""
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    } elseif {![string match clkload* [$inst getName]]} {
      set leaf 0
    }
  }
  if {$driver eq "" || !$leaf || $count == 0 || ![string match clkbuf_* [$driver getName]]} continue
  set box [$driver getBBox]
  set offset [expr {abs([$box xMin] + [$box getDX] / 2 - $sum_x / $count) + abs([$box yMin] + [$box getDY] / 2 - $sum_y / $count)}]
  lappend offsets [list [ord::dbu_to_microns $offset] [$net getName]]
}
if {[llength $offsets] == 0} {
  fail "no tree buffer drives registers"
}
set offsets [lsort -real -decreasing -index 0 $offsets]
set total 0.0
foreach row $offsets {
  set total [expr {$total + [lindex $row 0]}]
}
puts [format "clock_slew: %d leaf buffers, %.1f um from their registers' centre on average, %.1f um at most (%s)" \
  [llength $offsets] [expr {$total / [llength $offsets]}] [lindex $offsets 0 0] [lindex $offsets 0 1]]
