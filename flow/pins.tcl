# Pin placement by interface

set block [ord::get_db_block]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Place each pin as a box of the given layer whose outer end touches the edge at (x, y).
# Side west or east means a horizontal pin, south or north a vertical one.
proc place_edge_pins {names layer_name side x y step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + 20}]
  set depth [expr {round(1.2 * $dbu)}]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 1 "pins.tcl: no port $name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    if {$side eq "west" || $side eq "east"} {
      set cy [expr {round($cy / 420.0) * 420}]
    } else {
      set cx [expr {round($cx / 480.0) * 480}]
    }
    switch $side {
      west  { set box [list $cx [expr {$cy - $half}] [expr {$cx + $depth}] [expr {$cy + $half}]] }
      east  { set box [list [expr {$cx - $depth}] [expr {$cy - $half}] $cx [expr {$cy + $half}]] }
      south { set box [list [expr {$cx - $half}] $cy [expr {$cx + $half}] [expr {$cy + $depth}]] }
      north { set box [list [expr {$cx - $half}] [expr {$cy - $depth}] [expr {$cx + $half}] $cy] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    if {$side eq "west" || $side eq "east"} {
      set y [expr {$y - $step}]
    } else {
      set x [expr {$x + $step}]
    }
  }
}

# Collect the update port of one core, north to south
proc update_pins {core} {
  set prefix "upd${core}_"
  set names [list ${prefix}req_valid ${prefix}req_ready ${prefix}req_alloc]
  lappend names {*}[bus_bits ${prefix}req_dw 2] {*}[bus_bits ${prefix}req_addr 32]
  lappend names {*}[bus_bits ${prefix}req_index 8] {*}[bus_bits ${prefix}req_data 64]
  lappend names ${prefix}rsp_valid {*}[bus_bits ${prefix}rsp_code 2] {*}[bus_bits ${prefix}rsp_index 8]
  return $names
}

# Read the outline: the notch is the north-east quarter of the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Update ports on the west edge, core 0 at the north end, one quarter of the edge each
set band_height [expr {($core_top - [$core yMin] / double($dbu)) / 4.0}]
for {set core_index 0} {$core_index < 4} {incr core_index} {
  set top [expr {$core_top - $core_index * $band_height - 8.4}]
  place_edge_pins [update_pins $core_index] Metal3 west 0.0 $top 3.36
}

# Snoop requests on the west edge of the notch, centred on the tag channel
set names [list snp_req_valid snp_req_ready {*}[bus_bits snp_req_addr 32]]
set channel_middle [expr {$core_top - 64.36 - 40.0}]
place_edge_pins $names Metal3 east $notch_x [expr {$channel_middle + 17 * 2.52}] 2.52

# Snoop responses on the south edge of the notch, above the decoder strip
set names [list snp_rsp_valid snp_rsp_ready snp_rsp_hit {*}[bus_bits snp_rsp_poison 4] {*}[bus_bits snp_rsp_data 256]]
place_edge_pins $names Metal4 north [expr {$notch_x + 30.0}] $notch_y 2.88

# Ring, scan, reset and clock on the south edge of the west arm, ending short of the check macros
set names [list ring_clk ring_rst_n ring_in_valid {*}[bus_bits ring_in_data 8] ring_out_valid {*}[bus_bits ring_out_data 8]]
lappend names scan_mode scan_en {*}[bus_bits scan_in 8] {*}[bus_bits scan_out 8] rst_n clk
set check_x [expr {[$core xMax] / double($dbu) - 784.48 - 240.0 - 236.8}]
place_edge_pins $names Metal4 south [expr {$check_x - 40.0 - [llength $names] * 4.8}] 0.0 4.8

# Check that every port got a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    utl::error FLW 2 "pins.tcl: port [$bterm getName] has no pin"
  }
}
