# Tie cells beside their loads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.6 * $dbu)}]

# Share each tie cell among up to eight pins that lie within one 30 um square. The flow gives every
# tied pin its own tie, over 5,000 on base (the reset pins of flops that have no reset, and the
# SRAMs' test pins), which took 36,000 um2.
set tile [expr {round(30.0 * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_tie*" $master]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  dict lappend groups [list $master [expr {$x / $tile}] [expr {$y / $tile}]] [list $inst [$output getNet] [lindex $loads 0]]
}
set removed 0
dict for {key members} $groups {
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    lassign [lindex $members $first] keeper net
    foreach member [lrange $members [expr {$first + 1}] [expr {$first + 7}]] {
      lassign $member tie old_net load
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr removed
    }
  }
}
puts "ties: $removed tie cells merged into neighbours"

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
