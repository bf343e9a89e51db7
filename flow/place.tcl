# Placement wrap-up

# Put repair buffers on the supplies, ahead of the port buffers' mark, which global_connect skips
global_connect

# Keep the port buffers out of later buffer removal and resizing. The repair at global route
# otherwise removed the input buffers of ten scan_in ports, and sign-off wants a buffer at every
# port that switches.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "place: $kept port buffers kept from removal"
