# Port buffers beside their pins

# Global placement pulls each port buffer to the logic that it serves, so that the port's own
# net, which no cell drives inside the block, runs along the die edge to it. On placed base of
# the tag-capture flow the west edge's 480 port buffers lay a median 237 um and up to 1,433 um
# from their pins. Such a net gets antenna diodes, and the ECO's hold cells land on it too; its
# reroute after the ECO left the two Metal3 spacing faults at the pins upd1_req_data[55] and
# upd2_req_data[26] on base's seventh pass. Each port buffer is moved onto its pin here, after
# global placement, so that the long wire is driven by the buffer, which the repair after
# placement sizes and buffers, and the port's net is a few microns long. Detailed placement
# legalizes the buffers beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set die [$block getDieArea]

# The notch's inner edges hold pins too: a pin inside the die's box but off its outer edges is
# put at its own position, moved one buffer's width into the core along the nearer axis.
set moved 0
set before 0.0
set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer eq ""} {
    lappend missing [$bterm getName]
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  if {$px <= [$die xMin] + 2 * $dbu} {
    set x $cx0
    set y [expr {$py - $height / 2}]
  } elseif {$px >= [$die xMax] - 2 * $dbu} {
    set x [expr {$cx1 - $width}]
    set y [expr {$py - $height / 2}]
  } elseif {$py <= [$die yMin] + 2 * $dbu} {
    set x [expr {$px - $width / 2}]
    set y $cy0
  } elseif {$py >= [$die yMax] - 2 * $dbu} {
    set x [expr {$px - $width / 2}]
    set y [expr {$cy1 - $height}]
  } else {
    # An edge of the notch: the block lies west of its vertical edge and south of its
    # horizontal one
    set box_w [expr {[$box xMax] - [$box xMin]}]
    set box_h [expr {[$box yMax] - [$box yMin]}]
    if {$box_w >= $box_h} {
      set x [expr {[$box xMin] - $width - $dbu}]
      set y [expr {$py - $height / 2}]
    } else {
      set x [expr {$px - $width / 2}]
      set y [expr {[$box yMin] - $height - $dbu}]
    }
  }
  set x [expr {max($cx0, min($cx1 - $width, $x))}]
  set y [expr {max($cy0, min($cy1 - $height, $y))}]
  lassign [$buffer getLocation] x0 y0
  set before [expr {$before + (abs($x0 + $width / 2 - $px) + abs($y0 + $height / 2 - $py)) / double($dbu)}]
  $buffer setLocation $x $y
  incr moved
}
if {[llength $missing]} {
  utl::warn FLW 41 "port_buffers.tcl: [llength $missing] ports without a buffer: [lrange $missing 0 9]"
}
if {$moved < 800} {
  utl::error FLW 40 "port_buffers.tcl: moved $moved port buffers, expected at least 800"
}
puts [format "port_buffers: %d port buffers moved onto their pins, %.0f um from them on average before" \
  $moved [expr {$before / $moved}]]
