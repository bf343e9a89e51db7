# The snoop's held data beside the merge that drives them

# The held data close snoop cycle 4, the merge of the update ports' skid buffers, the arbiter's
# stage and the combining buffer, and are read only at the end of cycle 6, in the line register.
# Global placement puts them beside their readers in the decoder strip, so that the worst path of
# the fourth pass at global route ran from the merge, about 1 mm, to the held data, while the
# path from the held data to the line register had 4.3 ns to spare. Each held flop is moved onto
# the cell that drives its data input, and legalization places it beside that cell.
set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match {u_snoop.held_*} [$inst getName]]
      || ![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 32 "held_flops.tcl: no cell drives the data input of [$inst getName]"
  }
  lassign [$inst getLocation] x0 y0
  lassign [$driver getLocation] x1 y1
  set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  $inst setLocation $x1 $y1
  incr moved
}
if {$moved < 260} {
  utl::error FLW 33 "held_flops.tcl: moved $moved held flops, expected at least 260"
}
puts [format "held_flops: %d held flops moved onto their drivers, %.0f um each on average" $moved [expr {$distance / $moved}]]
