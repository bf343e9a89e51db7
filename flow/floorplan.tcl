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
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfbbp_1 sg13g2_sdfbbp_1
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set flops {}
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match "sg13g2_df*" $name]} {
    continue
  }
  if {[dict exists $scan_twin $name]} {
    lappend flops $inst
  } else {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  utl::error FLW 3 "floorplan: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

# Rebuild each flop as its twin under the same name, since the pin counts differ
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable

  # Feed the scan input from D until the chains are stitched, so that no endpoint is left unconstrained
  [$inst findITerm SCD] connect [dict get $pins D]
}
puts "floorplan: [llength $flops] flops replaced by scan flops"
