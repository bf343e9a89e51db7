# Clock leaf buffers

# The tree builder left the sinks of every net of 128 sinks or fewer unclustered, so the last
# buffers of the gated trees drive their registers from the H-tree's branch points, which it
# moves off the bank macros. Some ended 500 um from their registers and broke the clock slew
# limit once routed. Each leaf buffer farther than the cluster diameter from its registers is
# moved to their centre with the tree's dummy loads on its net, which leaves the long wire on
# the branch above, where it drives one buffer input.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
set leaves 0
set moved 0

foreach net [$block getNets] {

  # Keep only nets from a tree buffer to registers
  set driver ""
  set registers {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $iterm
    } else {
      set leaf 0
    }
  }
  if {$driver eq "" || !$leaf || [llength $registers] == 0} continue
  if {![string match clkbuf_* [$driver getName]]} continue
  incr leaves

  # Find the centre of the registers
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $registers]}]
  set center_y [expr {$sum_y / [llength $registers]}]

  # Move the buffer and its dummy loads there
  set box [$driver getBBox]
  set offset [expr {abs([$box xMin] + [$box getDX] / 2 - $center_x) + abs([$box yMin] + [$box getDY] / 2 - $center_y)}]
  if {$offset <= $reach} continue
  foreach inst [concat [list $driver] $dummies] {
    set box [$inst getBBox]
    $inst setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
  }
  incr moved
  puts "clock_leaves: moved [$driver getName] [format %.1f [ord::dbu_to_microns $offset]] um to its [llength $registers] registers"
}

if {$leaves == 0} {
  error "clock_leaves: no tree buffer drives registers, so there is no tree to mend"
}
puts "clock_leaves: moved $moved of $leaves leaf buffers"

# Legalize the moved cells
detailed_placement
