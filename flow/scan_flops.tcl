# Scan flops

set block [ord::get_db_block]

# Pair every flop of the netlist with its scan twin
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
