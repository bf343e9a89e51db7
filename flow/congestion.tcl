# Congestion at global route

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_CONGESTION)

# Route the placed design with the router's own adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set router_options {}
if {[info exists ::env(FLOW_GRT_OPTIONS)]} {
  set router_options $::env(FLOW_GRT_OPTIONS)
}
global_route -congestion_iterations $::env(FLOW_GRT_ITERATIONS) -allow_congestion -congestion_report_file $report -verbose {*}$router_options

# Find the spine, channels and neck from the bank macros
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set banks [lrange [lsort -real -index 1 $boxes] 0 7]
set check_x0 [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
set check_x1 [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 2}]]
set data_x0 [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 0}]]
set rows [lsort -real -unique [lmap box $banks {lindex $box 1}]]
set height [expr {[lindex $banks 0 3] - [lindex $banks 0 1]}]
set stack_top [expr {[lindex $rows 3] + $height}]
set regions [list \
  notch [list $notch_x $notch_y [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  spine [list $check_x1 0 $data_x0 $stack_top] \
  neck [list [expr {$check_x0 - 150}] $stack_top $notch_x [expr {$notch_y + 150}]] \
  "channel A" [list $check_x0 [expr {[lindex $rows 0] + $height}] [$die xMax] [lindex $rows 1]] \
  "channel B" [list $check_x0 [expr {[lindex $rows 2] + $height}] [$die xMax] [lindex $rows 3]] \
  "decoder strip" [list $data_x0 $stack_top [$die xMax] $notch_y] \
  "bank rows" [list $check_x0 0 [$die xMax] $stack_top]]

# Sum the overflow by region
set totals {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
    continue
  }
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict incr totals all $overflow
    foreach {name box} $regions {
      lassign $box a0 b0 a1 b1
      if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} {
        dict incr totals $name $overflow
        break
      }
    }
  }
}
close $file
set elsewhere [expr {[dict exists $totals all] ? [dict get $totals all] : 0}]
foreach name [list all {*}[dict keys $regions]] {
  set overflow [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0}]
  puts [format "congestion: %-14s overflow %d" $name $overflow]
  if {$name ne "all"} {
    incr elsewhere -$overflow
  }
}
puts [format "congestion: %-14s overflow %d" elsewhere $elsewhere]
