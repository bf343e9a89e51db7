# Abstract, netlists and parasitics for the hand-off

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(HANDOFF_DIR)
set name [$block getName]
puts "handoff: $name from $::env(HANDOFF_ODB)"

# Write the abstract with each used layer blocked whole, supply straps kept as pins
write_abstract_lef -bloat_occupied_layers $out/$name.raw.lef
set handle [open $out/$name.raw.lef]
set text [read $handle]
close $handle
file delete $out/$name.raw.lef

# Replace the obstructions by the L on Metal1 to Metal5 and on the overlap layer. The notch and
# TopMetal2 belong to the chip, and TopMetal1 carries only the supply pins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {($x0 + $x1) / 2}]
set notch_y [expr {($y0 + $y1) / 2}]
set outline [list "$x0 $y0 $x1 $notch_y" "$x0 $notch_y $notch_x $y1"]
set obstructions "\n  OBS\n"
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstructions "    LAYER $layer ;\n"
  foreach rect $outline {
    append obstructions "     RECT  $rect ;\n"
  }
}
append obstructions "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text] != 1} {
  puts "handoff: FAIL the abstract has no single OBS section"
  exit 1
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu
          && [$box xMin] >= $notch_x * $dbu && [$box yMin] >= $notch_y * $dbu} {
        puts "handoff: FAIL pin [$bterm getName] lies in the notch"
        exit 1
      }
    }
  }
}
set handle [open $out/$name.lef w]
puts -nonewline $handle $text
close $handle
puts "handoff: wrote $out/$name.lef, an L of [expr {$x1 - $x0}] um with a [expr {$x1 - $notch_x}] um notch"

# Write the netlists without the cells that have no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: netlists leave out [join $physical { }]"
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
puts "handoff: wrote $out/$name.v and $out/$name.pg.v"

# Take the via resistances from the kit's technology LEF, which the flow's copy leaves out
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set handle [open $kit_lef]
set text [read $handle]
close $handle
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set layer_name [$layer getName]
  if {![regexp "\nLAYER $layer_name\\s(.*?)\nEND $layer_name\\s" $text match body]
      || ![regexp {\sRESISTANCE\s+([0-9.]+)\s*;} $body match ohms]} {
    puts "handoff: FAIL no resistance for $layer_name in $kit_lef"
    exit 1
  }
  $layer setResistance $ohms
  puts "handoff: $layer_name $ohms ohm per cut"
}

# Extract once with the platform's rules, which hold a single model, and write it for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $out/$name.$corner.spef
  write_spef $spef
  if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets]} {
    puts "handoff: FAIL no extracted net in $spef"
    exit 1
  }
  puts "handoff: wrote $spef with $nets nets"
}
puts "handoff: views done"
