# SRAM clock arrival

# The latency balancing of the tree builder put chains of up to twelve delay buffers in front of
# the SRAM clock pins, and the tag macros were clocked about 0.3 ns after the mean of the
# registers at fast_1p32V_m40C. Their write pins then needed delay cells for hold, which cost
# 1 to 3.7 ns of setup at slow on the tag write data once routed. The SRAMs' inputs can give up
# setup margin and their read data cannot, so delay buffers that serve only SRAM clock pins are
# removed, nearest the pin first, until no SRAM is clocked after the mean of the registers.
set block [ord::get_db_block]

proc macro_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm A_CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Return the sink pins below a tree buffer, through buffers
proc tree_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
      lappend sinks {*}[tree_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc remove_tree_buffer {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Find the mean clock arrival of the registers on clk
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  set arrival [clock_arrival $iterm]
  if {$arrival eq "" || [get_full_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]] ne "clk"} {
    continue
  }
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
puts "clock_macros: mean clock arrival of $register_count registers [format %.3f $register_mean] ns"

# Remove the delay buffer nearest each late SRAM whose sinks are all late SRAMs, and time again
set removed 0
for {set round 0} {$round < 40} {incr round} {
  set late {}
  foreach iterm [macro_clock_pins $block] {
    if {[clock_arrival $iterm] > $register_mean} {
      lappend late $iterm
    }
  }
  set chosen {}
  foreach iterm $late {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match delaybuf_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      set all_late 1
      foreach sink [tree_sinks $inst] {
        if {$sink ni $late} {
          set all_late 0
        }
      }
      if {$all_late && $inst ni $chosen} {
        lappend chosen $inst
      }
      break
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach inst $chosen {
    remove_tree_buffer $block $inst
    incr removed
  }
  estimate_parasitics -placement
}
foreach iterm [macro_clock_pins $block] {
  puts "clock_macros: [[$iterm getInst] getName] clocked at [format %.3f [clock_arrival $iterm]] ns"
}
puts "clock_macros: $removed delay buffers removed from the SRAM clocks"
