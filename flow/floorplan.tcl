# L outline and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Notch in the north-east corner, from the middle of the box to the die edge
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
puts "floorplan: notch [expr {$notch_x / $dbu}] [expr {$notch_y / $dbu}] to die corner"

# Block placement in the notch
odb::dbBlockage_create $block {*}$notch

# Obstruct every routing layer in the notch, supply layers too
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Cut the rows back to the west edge of the notch
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  incr trimmed
}
puts "floorplan: cut $trimmed rows at the notch"

# Replace every flop by its scan twin, before the grid is built
source [file join [file dirname [info script]] scan_flops.tcl]
