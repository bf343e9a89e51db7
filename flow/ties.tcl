# Tie cells beside their loads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.6 * $dbu)}]

# Move each tie cell next to the pin that it drives before legalization. The placer spreads these
# one-pin cells freely, and a tie for an SRAM's test pin then joins the pin across a bank row, where
# no vertical track exists.
set moved 0
set beside_macros 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    continue
  }
  set load NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink ne $iterm} {
        set load $sink
        break
      }
    }
  }
  if {$load eq "NULL"} {
    continue
  }
  set target [$load getInst]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[[$target getMaster] isBlock]} {
    lassign [$load getAvgXY] found pin_x pin_y
    set box [$target getBBox]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $gap}]
    } else {
      set y [expr {[$box yMin] - $gap - $height}]
    }
    set x [expr {$pin_x - $width / 2}]
    incr beside_macros
  } else {
    lassign [$target getLocation] x y
    set x [expr {$x + [[$target getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "ties: moved $moved tie cells beside their loads, $beside_macros of them beside SRAM pins"
