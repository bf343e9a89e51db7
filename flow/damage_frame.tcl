# Damaged copy for the frame comparison

read_db $::env(FRAME_ODB)
set block [ord::get_db_block]

# Move the first macro by name one site east
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $names] 0]]
set site [[lindex [$block getRows] 0] getSite]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [$site getWidth]}] $y
$macro setPlacementStatus LOCKED
puts "damage_frame: moved [$macro getName] from $x $y to [join [$macro getLocation]]"

# Remove the westmost VDD strap on TopMetal1
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
        && ($strap eq "" || [$box xMin] < [$strap xMin])} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  puts "damage_frame: no VDD strap on TopMetal1"
  exit 1
}
puts "damage_frame: removed the VDD TopMetal1 strap [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]"
odb::dbSBox_destroy $strap

write_db $::env(FRAME_DAMAGED)
