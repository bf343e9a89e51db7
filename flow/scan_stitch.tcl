# Scan chains by placement

set block [ord::get_db_block]
set db [ord::get_db]

# Release the capture flops for legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Move the held data before the chains are stitched by location
source [file join [file dirname [info script]] held_flops.tcl]

proc net_of_pin {inst pin_name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flops into the two clock domains
set domains {}
foreach clock {clk ring_clk} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
  puts "scan: [llength $flops] scan flops on $clock"
}

# Keep a flop next to the single flop that its Q feeds, so that a synchronizer stage feeds only its successor
set successor {}
set has_predecessor {}
dict for {clock flops} $domains {
  set members {}
  foreach inst $flops {
    dict set members [$inst getId] 1
  }
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    # Ignore the scan inputs, which still repeat D until the chains are stitched
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set sink [lindex $sinks 0]
    set other [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [dict exists $members [$other getId]]
        && ![dict exists $has_predecessor [$other getId]]} {
      dict set successor [$inst getId] $other
      dict set has_predecessor [$other getId] 1
    }
  }
}

# Order segments along rows of 60 um, alternating direction
set band [expr {60 * [$block getDbUnitsPerMicron]}]
set chain_counts {clk 7 ring_clk 1}
set chains {}
dict for {clock flops} $domains {
  set heads {}
  foreach inst $flops {
    if {[dict exists $has_predecessor [$inst getId]]} {
      continue
    }
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend heads [list $row $key $inst]
  }
  set order {}
  foreach head [lsort -integer -index 0 [lsort -integer -index 1 $heads]] {
    set inst [lindex $head 2]
    while 1 {
      lappend order $inst
      if {![dict exists $successor [$inst getId]]} {
        break
      }
      set inst [dict get $successor [$inst getId]]
    }
  }

  # Cut the order into chains of equal length, never right after a glued flop
  set count [dict get $chain_counts $clock]
  set length [expr {([llength $order] + $count - 1) / $count}]
  set chain {}
  foreach inst $order {
    lappend chain $inst
    if {[llength $chain] >= $length && ![dict exists $successor [$inst getId]] && $count > 1} {
      lappend chains [list $clock $chain]
      set chain {}
      incr count -1
    }
  }
  lappend chains [list $clock $chain]
}

# Stitch each chain from its scan_in, and gate its output with scan_mode in place of the tie
set scan_mode [net_of_port scan_mode]
set and_master [$db findMaster sg13g2_and2_1]
set chain_index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [net_of_port "scan_in\[$chain_index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [net_of_pin $inst Q]
  }

  set out_net [net_of_port "scan_out\[$chain_index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain_index on $clock, [llength $chain] flops"
  incr chain_index
}
if {$chain_index != 8} {
  utl::error FLW 20 "scan: built $chain_index chains instead of 8"
}

# Buffer the test ports that the chains have just reached. The ports were still open when the
# flow buffered its ports, so scan_in went straight to a flop's scan input, scan_out straight to
# its gate, and the new gates' scan_mode pins sat on the port ahead of its buffer. The third pass
# reached its ECO with twelve such bare ports.
set buffer_master [$db findMaster sg13g2_buf_1]
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return $inst
    }
  }
  return ""
}
proc place_at_port {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in*" $name] && ![string match "scan_out*" $name] && $name ne "scan_mode"} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {[string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inner [odb::dbNet_create $block "scan_port_inner_[regsub -all {\W+} $name _]"]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_[regsub -all {\W+} $name _]"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    place_at_port $buffer $bterm
    incr buffered
    continue
  }
  set buffer [port_buffer $net]
  set added 0
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_[regsub -all {\W+} $name _]"]
    set inner [odb::dbNet_create $block "scan_port_inner_[regsub -all {\W+} $name _]"]
    [$buffer findITerm X] connect $inner
    place_at_port $buffer $bterm
    set added 1
  } else {
    set inner [[$buffer findITerm X] getNet]
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $inner
      incr moved
    }
  }
  if {$added} {
    [$buffer findITerm A] connect $net
  }
  if {$added || $moved} {
    incr buffered
  }
}
puts "scan: $buffered test ports buffered"

# Put the new gates and port buffers on the supplies
global_connect

# Move the port buffers onto their pins
source [file join [file dirname [info script]] port_buffers.tcl]
