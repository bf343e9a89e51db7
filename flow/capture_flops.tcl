# Capture flops beside the macro pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo_width 2.4

# Find the macro rows: one data and one check macro for each bank, and each tag macro alone
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "RM_IHPSG13_1P_*" $master]} {
    dict lappend banks [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $banks] != 6} {
  utl::error FLW 20 "capture_flops.tcl: expected 4 bank rows and 2 tag macros, found [dict size $banks]"
}

# Put each row's capture flops in the rows next to its pin edge, in the order of the pins. They
# are FIRM through global placement and released after it, because the placer otherwise pulls
# them over the macros: the bank captures north over the bank rows, where no vertical track is
# free, and 66 tag captures south of the lower tag macro, whose pins face north, so
# that its outputs ran round the macro at up to 81 fF against 64.
set placed 0
foreach bank_y [lsort -integer [dict keys $banks]] {
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $banks $bank_y]]
  set row_x [expr {[[[lindex $macros 0] getBBox] xMin] / double($dbu)}]
  set bottom [expr {$bank_y / double($dbu)}]
  set top [expr {[[[lindex $macros 0] getBBox] yMax] / double($dbu)}]
  set flops {}
  set pins_up 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pins_up [expr {$pin_y / double($dbu) > ($bottom + $top) / 2}]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[string match "sg13g2_*df*" [[$inst getMaster] getName]] && ![dict exists $flops $inst]} {
          dict set flops $inst [expr {$pin_x / double($dbu)}]
        }
      }
    }
  }

  # Fill rows outward from the pin edge, each flop as near its pin as the row allows
  if {$pins_up} {
    set first [expr {int(ceil(($top + $halo_width - $core_y0) / $row_height))}]
    set step 1
  } else {
    set first [expr {int(floor(($bottom - $halo_width - $core_y0) / $row_height)) - 1}]
    set step -1
  }
  set row_ends {}
  foreach {inst pin_x} [lsort -real -stride 2 -index 1 $flops] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set want [expr {$site_width * round(($pin_x - $width / 2) / $site_width)}]
    for {set row 0} {1} {incr row} {
      set end [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : $row_x}]
      set x [expr {max($want, $end)}]
      if {$x - $want < 10.0 || $row >= 5} {
        break
      }
    }
    dict set row_ends $row [expr {$x + $width}]
    set row_index [expr {$first + $step * $row}]
    set y [expr {$core_y0 + $row_index * $row_height}]
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "capture_flops: [dict size $flops] flops beside the macro row at y [format %.2f $bottom], pins [expr {$pins_up ? "up" : "down"}]"
}
if {$placed < 420} {
  utl::error FLW 21 "capture_flops.tcl: placed $placed capture flops, expected at least 420"
}

# Hold the decode flags in the strip
source [file join [file dirname [info script]] decode_flops.tcl]
