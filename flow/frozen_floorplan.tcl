# Floorplan taken from the base revision

set block [ord::get_db_block]
set base_odb [file join [file dirname $::env(FLOORPLAN_DEF)] 2_floorplan.odb]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base [[$base_db getChip] getBlock]

# Give each macro the base's placement status, which the DEF cannot carry, and stop on any other difference
set macros 0
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} {
    continue
  }
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
    utl::error FLW 30 "frozen: macro [$base_inst getName] of the base is missing"
  }
  if {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
    utl::error FLW 31 "frozen: macro [$inst getName] is not where the base has it"
  }
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  incr macros
}

# Count what the DEF carried against the base database
proc supply_shapes {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        incr count [llength [$swire getWires]]
      }
    }
  }
  return $count
}
proc pin_shapes {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr count [llength [$bpin getBoxes]]
    }
  }
  return $count
}
foreach {item getter} {rows getRows tracks getTrackGrids blockages getBlockages obstructions getObstructions vias getVias} {
  set carried [llength [$block $getter]]
  set expected [llength [$base $getter]]
  if {$carried != $expected} {
    utl::error FLW 32 "frozen: $carried $item read from the DEF, the base has $expected"
  }
}
foreach item {supply_shapes pin_shapes} {
  if {[$item $block] != [$item $base]} {
    utl::error FLW 33 "frozen: [$item $block] $item read from the DEF, the base has [$item $base]"
  }
}
if {[$block getDieArea] eq "NULL" || [[$block getDieArea] ur] ne [[$base getDieArea] ur]
    || [[$block getCoreArea] ll] ne [[$base getCoreArea] ll] || [[$block getCoreArea] ur] ne [[$base getCoreArea] ur]} {
  utl::error FLW 34 "frozen: die or core differs from the base"
}
puts "frozen: $macros macros, [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages,\
  [pin_shapes $block] pin shapes and [supply_shapes $block] supply shapes as in $base_odb"
odb::dbDatabase_destroy $base_db

# Replace every flop by its scan twin
source [file join [file dirname [info script]] scan_flops.tcl]
