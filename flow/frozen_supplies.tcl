# Supply nets for the base's floorplan

# Create the supply nets and ports first, because the DEF reader skips the pins and special
# wiring of nets that the netlist lacks
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
}
puts "frozen: supply nets VDD and VSS ready for $::env(FLOORPLAN_DEF)"
