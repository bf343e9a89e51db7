# Clock arrival at the port registers

proc fail {message} {
  puts "port_skew: FAIL $message"
  exit 1
}

proc ns {value} {
  return [format %.3f $value]
}

# Load the slow corner and the constraints with the tree built
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
puts "port_skew: [$block getName] from $::env(FLOW_ODB) at slow_1p08V_125C"

# Check that every clock is propagated
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "no clock in $::env(FLOW_SDC)"
}
set root_nets {}
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock $name has no source port with a net"
    }
    dict set root_nets [[$bterm getNet] getName] $name
  }
}

# Sort the ports into interfaces. Clocks, resets and the static test pins have no port register.
set interfaces {
  upd0 {upd0_*}
  upd1 {upd1_*}
  upd2 {upd2_*}
  upd3 {upd3_*}
  snp {snp_*}
  ring {ring_in_* ring_out_*}
  scan {scan_in* scan_out*}
}
set skipped {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set sorted {}
foreach {interface patterns} $interfaces {
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      dict set sorted [get_full_name $port] $interface
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $sorted $name] && $name ni $skipped} {
    fail "port $name belongs to no interface"
  }
}

# Return the clock pin of the register that owns an endpoint or startpoint pin
proc register_clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set inst [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $inst] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  foreach other [get_pins -of_objects $inst] {
    if {[get_property $other is_clock] && [get_property $other direction] eq "input"} {
      return $other
    }
  }
  fail "[get_full_name $pin] belongs to no register"
}

# Trace each port through combinational logic to its registers
set registers {}
set port_registers {}
set feedthroughs 0
dict for {port_name interface} $sorted {
  set port [get_ports $port_name]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      if {[get_full_name $pin] ne $port_name} {
        incr feedthroughs
      }
      continue
    }
    set clock_pin [register_clock_pin $pin]
    dict set registers [get_full_name $clock_pin] $interface 1
    dict incr port_registers $port_name
  }
}
if {[dict size $registers] == 0} {
  fail "no port register found"
}
if {$feedthroughs} {
  puts "port_skew: $feedthroughs port-to-port paths without a register"
}

# Read the late clock arrival at each register
set arrivals {}
foreach clock_pin [dict keys $registers] {
  set pin [get_pins $clock_pin]
  set net [get_nets -of_objects $pin]
  if {[dict exists $root_nets [get_full_name $net]]} {
    fail "$clock_pin hangs on the clock pin's own net [get_full_name $net], so there is no tree"
  }
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} {
    fail "$clock_pin is reached by [llength $pin_clocks] clocks"
  }
  set clock [get_name [lindex $pin_clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival <= 0.0} {
    fail "$clock_pin has no clock arrival"
  }
  set inst [get_cells -of_objects $pin]
  set cell [expr {[get_property $inst is_clock_gate] ? "gate" : [get_property $inst ref_name]}]
  lappend arrivals [list $arrival $clock $clock_pin $cell [lsort [dict keys [dict get $registers $clock_pin]]]]
}
set arrivals [lsort -real -index 0 $arrivals]

# Print every register, earliest first
puts "port_skew: arrival_ns clock interface cell register"
foreach entry $arrivals {
  lassign $entry arrival clock clock_pin cell names
  puts "port_skew: [ns $arrival] $clock [join $names ,] $cell $clock_pin"
}

# Summarize the spread per interface and per clock
proc summary {label entries} {
  set values [lmap entry $entries { lindex $entry 0 }]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set first [lindex $entries 0]
  set last [lindex $entries end]
  set spread [expr {[lindex $last 0] - [lindex $first 0]}]
  set deviation [expr {max([lindex $last 0] - $mean, $mean - [lindex $first 0])}]
  puts [format "port_skew: %-6s %-9s %5d %7s %7s %7s %7s %7s  %s  %s" $label [lindex $first 1] $count \
    [ns [lindex $first 0]] [ns [lindex $last 0]] [ns $mean] [ns $spread] [ns $deviation] \
    [lindex $first 2] [lindex $last 2]]
}

puts "port_skew:"
puts [format "port_skew: %-6s %-9s %5s %7s %7s %7s %7s %7s  %s  %s" interface clock regs min max mean spread dev \
  earliest latest]
foreach {interface patterns} $interfaces {
  set found 0
  foreach clock $clocks {
    set entries {}
    foreach entry $arrivals {
      if {[lindex $entry 1] eq [get_name $clock] && $interface in [lindex $entry 4]} {
        lappend entries $entry
      }
    }
    if {[llength $entries]} {
      summary $interface $entries
      incr found
    }
  }
  if {!$found} {
    fail "no port register on $interface"
  }
}
foreach clock $clocks {
  set entries [lsearch -all -inline -exact -index 1 $arrivals [get_name $clock]]
  if {[llength $entries]} {
    summary all $entries
  }
  set flops [lsearch -all -inline -not -exact -index 3 $entries gate]
  if {[llength $flops] && [llength $flops] < [llength $entries]} {
    summary flops $flops
  }
}

# Name the port with the widest fan-out in each interface
dict for {interface patterns} $interfaces {
  set widest ""
  set most 0
  dict for {port_name interface_name} $sorted {
    if {$interface_name eq $interface && [dict exists $port_registers $port_name]
        && [dict get $port_registers $port_name] > $most} {
      set widest $port_name
      set most [dict get $port_registers $port_name]
    }
  }
  puts "port_skew: $interface widest port $widest with $most registers"
}

puts "port_skew: [llength $arrivals] port registers"
