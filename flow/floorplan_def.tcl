# Floorplan DEF of the base revision

# Keep the macros and drop the standard cells and the nets, so that the DEF holds the outline,
# rows, tracks, pins, macros, blockages and grid, and no netlist
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set whole $::env(FLOW_DEF).whole
write_def $whole

# Copy every section but NETS
set input [open $whole]
set output [open $::env(FLOW_DEF).part w]
set copying 1
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set copying 0
  }
  if {$copying} {
    puts $output $line
  }
  if {$line eq "END NETS"} {
    set copying 1
  }
}
close $input
close $output
file delete $whole
file rename -force $::env(FLOW_DEF).part $::env(FLOW_DEF)
puts "floorplan_def: wrote $::env(FLOW_DEF)"
