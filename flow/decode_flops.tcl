# Decode result flops above the top bank row

# The flags of snoop cycle 6 and of the scrub decode end the syndrome trees of all four banks,
# but their only readers are the error counters and the scrubber in the south-west. Global
# placement put them beside those readers, and with them the last gates of the decode, so the
# syndrome paths crossed the block twice in one cycle (final at global route: -1.58 ns at
# u_snoop.data_uncorrectable_words, 1.1 mm from the strip). They are FIRM through global
# placement in the strip above the top bank row, centred on the capture flops, and released
# after it. Their readers have the whole next cycle for the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the top bank row and the centre of the capture flops
set top 0
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_1P_256x*" [[$inst getMaster] getName]]} {
    set top [expr {max($top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set sum_x 0.0
set captures 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0] / double($dbu)}]
    incr captures
  }
}
if {$top == 0 || $captures == 0} {
  utl::error FLW 34 "decode_flops.tcl: no bank row or no capture flop placed"
}

# Collect the flag flops
set patterns {u_snoop.data_uncorrectable_words* u_snoop.data_corrected_words* u_snoop.line_poison*
  u_scrubber.marked_q* u_scrubber.corrected_q*}
set flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend flops $inst
      break
    }
  }
}
if {[llength $flops] != 20} {
  utl::error FLW 35 "decode_flops.tcl: found [llength $flops] decode flag flops, expected 20"
}

# Place them in two rows, fifteen rows above the top bank row
set row_index [expr {int(ceil(($top - $core_y0) / $row_height)) + 15}]
set start_x [expr {$site_width * round(($sum_x / $captures - 100.0) / $site_width)}]
set x $start_x
set placed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  if {$placed == 10} {
    incr row_index
    set x $start_x
  }
  set y [expr {$core_y0 + $row_index * $row_height}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $site_width}]
  incr placed
}
puts [format "decode_flops: %d flag flops held at x %.0f um, y %.0f um" $placed $start_x [expr {$core_y0 + $row_index * $row_height}]]
