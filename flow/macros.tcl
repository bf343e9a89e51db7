# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Find the edge that carries the signal pins, from the LEF
proc pin_edge {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMax] < [$master getHeight] / 2} {
      incr low
    } else {
      incr high
    }
  }
  if {$low && $high} {
    utl::error FLW 10 "macros.tcl: $master_name has signal pins on both edges"
  }
  return [expr {$low ? "south" : "north"}]
}

# Pick the orientation that turns the pin edge up or down
proc facing {master_name direction} {
  set edge [pin_edge $master_name]
  if {($edge eq "south") == ($direction eq "down")} {
    return R0
  }
  return MX
}

proc put {name x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $name]
  foreach value [list $x $y] {
    if {round($value * $dbu) % 5} {
      utl::error FLW 11 "macros.tcl: $name at $x $y is off the manufacturing grid"
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts "macros: $name [[$inst getMaster] getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient"
}

set tag_master RM_IHPSG13_1P_64x64_c2_bm_bist
set data_master RM_IHPSG13_1P_256x64_c2_bm_bist
set check_master RM_IHPSG13_1P_256x16_c2_bm_bist
foreach master [list $tag_master $data_master $check_master] {
  puts "macros: $master has its pins on the [pin_edge $master] edge in R0"
}

set tags [macros_of $tag_master]
set data_banks [macros_of $data_master]
set check_banks [macros_of $check_master]
if {[llength $tags] != 2 || [llength $data_banks] != 4 || [llength $check_banks] != 4} {
  utl::error FLW 12 "macros.tcl: expected 2 tag, 4 data and 4 check macros, found [llength $tags], [llength $data_banks], [llength $check_banks]"
}

# Bank columns flush with the east core edge, with the spine between them
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set spine 240.0
set data_width 784.48
set check_width 236.8
set bank_height 118.78
set data_x [expr {$core_x1 - $data_width}]
set check_x [expr {$data_x - $spine - $check_width}]

# Bank rows from the south edge: pins up, channel A, pins down, gap, pins up, channel B, pins up.
# Row 3 faces the decoder strip, so that its read data reach the strip without a climb through the
# spine, where the reads of the three lower banks already pass. Channel B then serves row 2 alone
# and is narrower, and the strip gains the difference.
set channel_a 100.0
set channel_b 70.0
set gap 10.0
set row_y [list $core_y0]
lappend row_y [expr {[lindex $row_y 0] + $bank_height + $channel_a}]
lappend row_y [expr {[lindex $row_y 1] + $bank_height + $gap}]
lappend row_y [expr {[lindex $row_y 2] + $bank_height + $channel_b}]
set row_facing {up down up up}

for {set bank 0} {$bank < 4} {incr bank} {
  set y [format %.3f [lindex $row_y $bank]]
  set direction [lindex $row_facing $bank]
  put [lindex $check_banks $bank] [format %.3f $check_x] $y [facing $check_master $direction]
  put [lindex $data_banks $bank] [format %.3f $data_x] $y [facing $data_master $direction]
}

# Tag macros at the north end of the west arm, pins facing across their channel
set tag_channel 80.0
set tag_height 64.36
set tag_width 784.48
set notch_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set tag_x [format %.3f [expr {$core_x0 + ($notch_x - $core_x0 - $tag_width) / 2.0}]]
set tag_top_y [format %.3f [expr {$core_y1 - $tag_height}]]
set tag_bottom_y [format %.3f [expr {$tag_top_y - $tag_channel - $tag_height}]]
put [lindex $tags 0] $tag_x $tag_top_y [facing $tag_master down]
put [lindex $tags 1] $tag_x $tag_bottom_y [facing $tag_master up]

# Keep logic out of the west mouths of the bank channels, so that their tracks serve the write data
# that enter there, and out of the middle of each channel. A cell in the middle is joined to the
# other channel or to the decoder strip straight across a bank row, where no vertical track exists,
# and the global router cannot take such a net round through the spine. The bands beside the pin
# edges stay open for the capture flops, the write-data buffers and the ties of the test pins. The
# spine stays open, because the bank decoders belong on the way from the channels to the strip.
# These are soft blockages, so repair buffers may still be placed there.
set mouth 40.0
set band [expr {2.4 + 3 * 3.78}]
set screens {}
foreach bottom_row {0 2} {
  set y0 [expr {[lindex $row_y $bottom_row] + $bank_height}]
  set y1 [expr {[lindex $row_y [expr {$bottom_row + 1}]]}]
  lappend screens [list [expr {$check_x - $mouth}] $y0 $check_x $y1]
  lappend screens [list $check_x [expr {$y0 + $band}] $core_x1 [expr {$y1 - $band}]]
}

# Keep every second 10 um column of the spine free of logic beside row 3 and up to 100 um above
# it. Every read and write bit of the lower banks climbs the spine there, and the bank decoders
# placed there at half the area took the Metal2 tracks of the transit with their pins: every
# router violation of base's routed pass sat in that corner (runs record Spine lanes at the top
# bank row). One blockage over the whole spine moved the decoders west of the stack instead.
set lane 10.0
set spine_x0 [expr {$check_x + $check_width}]
set lanes_y0 [lindex $row_y 3]
set lanes_y1 [expr {$lanes_y0 + $bank_height + 100.0}]
for {set x [expr {$spine_x0 + $lane}]} {$x + $lane <= $data_x} {set x [expr {$x + 2 * $lane}]} {
  lappend screens [list $x $lanes_y0 [expr {$x + $lane}] $lanes_y1]
}

# Keep logic out of the middle of the tag channel as well. Cells of the tag compare placed there
# were joined to cells below the lower tag macro round its end, about 1 mm per crossing, and the
# worst paths after global route crossed it up to three times.
set tag_channel_y0 [expr {$tag_bottom_y + $tag_height}]
lappend screens [list $tag_x [expr {$tag_channel_y0 + $band}] [expr {$tag_x + $tag_width}] [expr {$tag_top_y - $band}]]

foreach screen $screens {
  lassign $screen x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts "macros: soft blockage [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
}

# Keep every cell out of the gap between rows 1 and 2. No pin faces it, and a cell placed there
# reaches either channel only round a bank row. In the third pass a clock buffer of the capture
# flops sat there and drove 517 fF round bank 1 (668 ps of slew at the leaves), and a repair
# buffer drove bank 1's write pins the same way.
set gap_y0 [expr {[lindex $row_y 1] + $bank_height}]
set gap_y1 [lindex $row_y 2]
foreach {x0 x1} [list $check_x [expr {$check_x + $check_width}] $data_x $core_x1] {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($gap_y1 * $dbu)}]
  puts "macros: blockage [format {%.2f %.2f %.2f %.2f} $x0 $gap_y0 $x1 $gap_y1]"
}

# Keep cells a few sites off every macro edge for pin access
set halo [expr {round(2.4 * $dbu)}]
foreach name [concat $tags $data_banks $check_banks] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
