# Hand-off timing model and constraints of one corner and mode

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc read_arrivals {path} {
  if {![file exists $path]} {
    fail "no clock arrivals $path"
  }
  set handle [open $path]
  set arrivals [read $handle]
  close $handle
  return $arrivals
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Worst slack of every signal port on one side, in ps
proc port_slacks {side} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  set slacks {}
  foreach name [lsort [dict keys $ports]] {
    set slack [get_property [dict get $ports $name] slack_$side]
    set slack [expr {[finite $slack] ? [format %.1f [expr {$slack * 1000.0}]] : "unconstrained"}]
    dict set slacks $name $slack
  }
  return $slacks
}

# Name ports as the SDC will: a whole bus as NAME[*], other ports one by one
proc port_list {ports} {
  global bus_width
  set bits {}
  foreach port $ports {
    if {[regexp {^(.*)\[[0-9]+\]$} $port match bus]} {
      dict lappend bits $bus $port
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[[0-9]+\]$} $port match bus] && [llength [dict get $bits $bus]] == [dict get $bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names $port
    }
  }
  return [lsort -dictionary -unique $names]
}

if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE) ne "" && $::env(FLOW_SCAN_FREE)} {
  fail "FLOW_SCAN_FREE is set, which frees scan_mode and scan_en in func"
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_VARIANT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set outputs $::env(HANDOFF_OUTPUTS)
set sdc_source [file tail $::env(HANDOFF_SDC)]
puts "handoff: $name $revision, $mode at $corner: $outputs"
lassign $::env(HANDOFF_SDC_CORNERS) late_corner early_corner
set side [expr {$corner eq $late_corner ? "max" : $corner eq $early_corner ? "min" : ""}]

# Load the corner's cell and SRAM views. The SRAMs' fast view is characterized at -55 C.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  fail "unknown corner $corner"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}

# Time the written constraints again and hold every port slack to that of the source constraints, within 1 ps
set spef $out/$name.$corner.spef
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
if {"check" in $outputs} {
  set plain $out/$name.$mode.sdc
  set recorded $out/$name.$mode.$corner.slack
  if {$side eq "" || ![file exists $plain] || ![file exists $recorded]} {
    fail "nothing to check $plain against at $corner"
  }
  read_sdc $plain
  read_spef $spef
  set handle [open $recorded]
  set expected [read $handle]
  close $handle
  set slacks [port_slacks $side]
  set differ {}
  dict for {port slack} $expected {
    set found [expr {[dict exists $slacks $port] ? [dict get $slacks $port] : "none"}]
    if {$found ne $slack && !([finite $found] && [finite $slack] && abs($found - $slack) <= 1.0)} {
      lappend differ "$port $found against $slack"
    }
  }
  if {[dict size $slacks] != [dict size $expected] || [llength $differ]} {
    fail "[llength $differ] of [dict size $expected] ports time differently under $plain: [join [lrange $differ 0 4] {, }]"
  }
  puts "handoff: $mode at $corner, [dict size $slacks] port slacks ($side) equal those of $sdc_source"
  puts "handoff: $mode check at $corner done"
  exit 0
}

# Drop set_driving_cell, so that the model's arcs start at the block's pins and count no driver of the chip
set handle [open $::env(HANDOFF_SDC)]
set constraints [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell\s.*\\$} $constraints]} {
  fail "set_driving_cell continues over more lines in $::env(HANDOFF_SDC)"
}
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints]
set read_sdc $out/$name.$mode.$corner.read.tcl
set handle [open $read_sdc w]
puts -nonewline $handle $constraints
close $handle
puts "handoff: read $sdc_source without its $drivers set_driving_cell lines"

# Read the constraints with the tree built between two reads of the parasitics, because the SDC picks its
# reference registers from the extracted tree and a load set after read_spef is timed wrongly until it is read again
read_spef $spef
set ::clock_tree_built 1
read_sdc $read_sdc
file delete $read_sdc
read_spef $spef
if {[llength [all_clocks]] == 0} {
  fail "no clock in $sdc_source"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Find the reference register of each clock's port budgets
set raw $out/$name.$mode.$corner.raw.sdc
write_sdc -no_timestamp $raw
set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle
file delete $raw
set references {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line match direction clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "port budgets of $clock count from both [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
}

# Record the late and early clock arrival at each reference register
set arrivals {}
dict for {clock pin} $references {
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $early <= 0.0} {
    fail "no clock arrival at $pin"
  }
  dict set arrivals $clock [dict create pin $pin max [format %.4f $late] min [format %.4f $early]]
  puts "handoff: $clock arrives at $pin from [format %.3f $early] to [format %.3f $late] ns"
}
set handle [open $out/$name.$mode.$corner.arrival w]
puts $handle $arrivals
close $handle

# Record the port slacks that the written constraints must give again
if {$side ne ""} {
  set handle [open $out/$name.$mode.$corner.slack w]
  puts $handle [port_slacks $side]
  close $handle
}

# Write the timing model
if {"liberty" in $outputs} {
  set library ${name}_${corner}
  set path $out/$library.lib
  write_timing_model -library_name $library -cell_name $name $path.raw
  set handle [open $path.raw]
  set model [read $handle]
  close $handle
  file delete $path.raw

  # Turn the supply pins, which the model lists as inputs, into power and ground pins
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $model match volts]} {
    fail "no nominal voltage in the model of $corner"
  }
  set supplies {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply [$bterm getName]
    set voltage [expr {$type eq "POWER" ? $volts : 0.0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append supplies "  voltage_map ($supply, $voltage);\n"
    set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $pg_type;\n    }"
    if {[regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}" $model $pg_pin model] != 1} {
      fail "no input pin $supply in the model of $corner"
    }
  }
  regsub {\n(\s*nom_voltage[^\n]*\n)} $model "\n\\1$supplies" model
  set pins [regexp -all {\n\s*pin\s*\(} $model]
  set signals [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$pins != $signals} {
    fail "$pins pins in the model of $corner against $signals signal ports"
  }
  set handle [open $path w]
  puts $handle "/* Timing model of $name in $mode mode at $corner, $revision revision"
  puts $handle "   Generated by make handoff VARIANT=$revision (flow/handoff_timing.tcl) from the routed database. Do not edit. */"
  puts -nonewline $handle $model
  close $handle
  puts "handoff: wrote $path with $pins pins"
}

# Write the constraints with each budget counted from the clock pin
if {"sdc" in $outputs} {
  if {$corner ne $early_corner} {
    fail "the constraints are written at $early_corner, not at $corner"
  }
  set side_arrivals [dict create \
    max [read_arrivals $out/$name.$mode.$late_corner.arrival] \
    min $arrivals]
  dict for {clock arrival} $arrivals {
    if {![dict exists $side_arrivals max $clock]} {
      fail "no arrival of $clock at $late_corner"
    }
  }
  set side_corners [dict create max $late_corner min $early_corner]

  set bus_width {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[[0-9]+\]$} [$bterm getName] match bus]} {
      dict incr bus_width $bus
    }
  }

  # Fold the clock arrival into each port delay and gather the ports of equal constraints
  set body {}
  set groups {}
  foreach line $lines {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay|set_load) (.*) \[get_ports \{([^\}]*)\}\]$} $line match command arguments port]} {
      lappend body [list line $line]
      continue
    }
    set keys {}
    if {$command eq "set_load"} {
      lappend keys "$command $arguments"
    } else {
      if {![regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $arguments "" arguments]} {
        fail "$command on $port counts from no reference pin"
      }
      if {[string match "*-clock_fall*" $arguments]
          || ![regexp {^(\S+) -clock \[get_clocks \{([^\}]+)\}\](.*)$} $arguments match delay clock flags]} {
        fail "unexpected $command on $port: $arguments"
      }
      set bounds [regexp -all -inline -- {-min|-max} $flags]
      set flags [string trim [regsub -all -- {-min|-max} $flags ""]]
      if {![llength $bounds]} {
        set bounds {-max -min}
      }
      foreach bound $bounds {
        set arrival [dict get $side_arrivals [string range $bound 1 end] $clock [string range $bound 1 end]]
        set folded [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend keys [string trimright "$command [format %.4f $folded] -clock \[get_clocks {$clock}\] $bound $flags"]
      }
    }
    foreach key $keys {
      if {![dict exists $groups $key]} {
        lappend body [list group $key]
      }
      dict lappend groups $key $port
    }
  }

  set path $out/$name.$mode.sdc
  set handle [open $path w]
  puts $handle "# Constraints of $name in $mode mode, $revision revision"
  puts $handle "# Generated by make handoff VARIANT=$revision (flow/handoff_timing.tcl) from $sdc_source and the routed database. Do not edit."
  puts $handle "# Port delays count from the clock pins. Each budget counts from the clock arrival at a register near"
  puts $handle "# the mean of its domain, which is added to input delays and taken from output delays:"
  foreach bound {max min} {
    set terms [lmap {clock arrival} [dict get $side_arrivals $bound] {
      format "%s %.3f ns at %s" $clock [dict get $arrival $bound] [dict get $arrival pin]
    }]
    puts $handle "# -$bound from the [expr {$bound eq "max" ? "late" : "early"}] arrival at [dict get $side_corners $bound], [join $terms {, }]."
  }
  puts $handle "# Every input is budgeted for an sg13g2_buf_4 driver, which is left out here."
  foreach entry $body {
    lassign $entry kind text
    if {$kind eq "group"} {
      puts $handle "$text \[get_ports {[join [port_list [dict get $groups $text]]]}\]"
    } else {
      puts $handle $text
    }
  }
  close $handle

  # Hold the commands to plain values
  set handle [open $path]
  set text [regsub -all -line {^#.*$} [read $handle] ""]
  close $handle
  foreach {pattern what} {
    {-reference_pin} "a reference pin"
    {(?n)^\s*source\s} "a source command"
    {at_mean_arrival|mean_clock_arrival} "a procedure of the sign-off tool"
    {\$} "a \$ sign, a variable or a generated instance name"
    {set_driving_cell} "a driving cell"
  } {
    if {[regexp $pattern $text]} {
      fail "$path holds $what"
    }
  }
  puts "handoff: wrote $path with [llength [dict keys $groups]] port constraints"
}
puts "handoff: $mode at $corner done"
