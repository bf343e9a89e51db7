# Routed parasitics by corner

read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]

# Restore the kit's via resistances. The flow's layer settings lower them tenfold in the
# database, and the extraction reads them from there.
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
      incr cuts
      puts "extract: $layer $ohms ohm per cut"
    }
  }
}
close $lef
if {$cuts == 0} {
  error "no cut layer resistance found in $::env(TECH_LEF)"
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write one file per corner, with the capacitance at the corner's end of the spread. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
foreach {corner factor} $::env(EXTRACT_CORNERS) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  puts "extract: $corner capacitance x$factor, $::env(EXTRACT_PREFIX)_$corner.spef"
}
