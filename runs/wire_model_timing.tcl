# Wire model timing session

set out $::env(WIRE_OUT)
file mkdir $out

# Load both corners and the database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $macros {
  read_liberty -corner slow $sram/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${name}_fast_1p32V_m55C.lib
}
read_db $::env(WIRE_ODB)
puts "wire_model: read $::env(WIRE_ODB)"

# Read the functional constraints as the flow does after the tree
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(FLOW_SDC)
source $::env(WIRE_RC)
puts "wire_model: wire model $::env(WIRE_RC)"

# Annotate the wires
set parasitics $::env(WIRE_PARASITICS)
switch $parasitics {
  placement -
  global_routing {
    if {[info exists ::env(WIRE_ESTIMATE_SPEF)]} {
      estimate_parasitics -$parasitics -spef_file $::env(WIRE_ESTIMATE_SPEF)
    } else {
      estimate_parasitics -$parasitics
    }
  }
  spef {
    read_spef -corner slow $::env(WIRE_SPEF)
    read_spef -corner fast $::env(WIRE_SPEF)
    report_parasitic_annotation -report_unannotated
  }
  default {
    error "wire_model: unknown parasitics $parasitics"
  }
}
puts "wire_model: parasitics $parasitics"

# Write the totals in ns, since the timer returns seconds
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set failing [sta::endpoint_violation_count max]
set stream [open $out/summary.txt w]
puts $stream "wns [format %.3f $wns] tns [format %.1f $tns] failing $failing"
close $stream
puts "wire_model: wns [format %.3f $wns] tns [format %.1f $tns] failing $failing"

# Write the setup slack of every endpoint
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set stream [open $out/endpoints.tsv w]
foreach path_end $ends {
  set pin [get_full_name [get_property $path_end endpoint]]
  puts $stream "$pin\t[format %.4f [get_property $path_end slack]]"
}
close $stream
puts "wire_model: [llength $ends] endpoints written"

# Choose the endpoints to trace
if {[info exists ::env(WIRE_ENDPOINTS)]} {
  set stream [open $::env(WIRE_ENDPOINTS)]
  set chosen [lmap line [split [string trim [read $stream]] "\n"] {lindex [split $line "\t"] 0}]
  close $stream
} else {
  set count [expr {[info exists ::env(WIRE_TRACE)] ? $::env(WIRE_TRACE) : 20}]
  set chosen [lmap path_end [lrange $ends 0 [expr {$count - 1}]] {get_full_name [get_property $path_end endpoint]}]
}

# Trace the worst path to each chosen endpoint, one row per point
set stream [open $out/paths.tsv w]
puts $stream "endpoint\tslack\tstartpoint\tpin\tnet\tdirection\tarrival"
foreach endpoint $chosen {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    error "wire_model: endpoint $endpoint not found"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set slack [format %.4f [get_property $path_end slack]]
  set start [get_full_name [get_property $path_end startpoint]]
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    set name [get_full_name $point_pin]
    set net [get_nets -quiet -of_objects $point_pin]
    set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
    set direction [get_property $point_pin direction]
    puts $stream "$endpoint\t$slack\t$start\t$name\t$net_name\t$direction\t[format %.4f [get_property $point arrival]]"
  }
}
close $stream
puts "wire_model: [llength $chosen] paths traced"
