# Lookup and tag rewrite registers beside the tag channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the lower tag macro
set tag_bottom ""
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_1P_64x64*" [[$inst getMaster] getName]]} {
    if {$tag_bottom eq "" || [[$inst getBBox] yMin] < [[$tag_bottom getBBox] yMin]} {
      set tag_bottom $inst
    }
  }
}
if {$tag_bottom eq ""} {
  utl::error FLW 30 "lookup_flops.tcl: no tag macro found"
}

# Collect the registers that the cycle-3 tag compare and the tag rewrite load. They were placed
# near the neck, 800 um south of the tag channel, and the compare then crossed that distance in
# its one cycle (u_tags.captured to u_snoop.entry_way, -2.7 ns at sign-off on base). Their own
# loads have a whole cycle for the same distance.
set patterns {
  u_snoop.entry_* u_snoop.hold_index* u_snoop.hold_owner* u_snoop.tag_lost_ways* u_snoop.tag_corrected_ways*
  u_snoop.sampled_* u_snoop.early_waiting* u_snoop.protocol_error*
  u_tags.fix_word* u_tags.fix_set* u_tags.fix_pending*
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend flops $inst
      break
    }
  }
}
if {[llength $flops] < 150} {
  utl::error FLW 31 "lookup_flops.tcl: found [llength $flops] lookup and rewrite registers, expected at least 150"
}

# Fill rows under the lower tag macro from its east end westward. The registers stay FIRM through
# global placement, like the capture flops, and are released after it.
set box [$tag_bottom getBBox]
set east [expr {floor([$box xMax] / double($dbu) / $site_width) * $site_width}]
set west [expr {$east - 320.0}]
set first [expr {int(floor(([$box yMin] / double($dbu) - 2.4 - $core_y0) / $row_height)) - 1}]
set row 0
set x $east
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x - $width < $west} {
    incr row
    set x $east
  }
  set x [expr {$x - $width}]
  set row_index [expr {$first - $row}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + $row_index * $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
}
puts "lookup_flops: [llength $flops] registers in [expr {$row + 1}] rows under [$tag_bottom getName], x [format %.2f $west] to [format %.2f $east]"
