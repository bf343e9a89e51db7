# Timing model and constraints of one corner and mode

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
puts "handoff: $name $mode at $corner"

# Load the corner's cell and SRAM views. The SRAMs' fast view is characterized at -55 C.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  fail "unknown corner $corner"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}

# Read the extracted parasitics, then the constraints, so that port budgets count from the tree
set spef $out/$name.$corner.spef
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Write the constraints as read, with every budget resolved
if {"sdc" in $::env(HANDOFF_OUTPUTS)} {
  write_sdc -no_timestamp $out/$name.$mode.sdc
  puts "handoff: wrote $out/$name.$mode.sdc"
}

# Write the timing model
if {"liberty" in $::env(HANDOFF_OUTPUTS)} {
  set library ${name}_${corner}
  write_timing_model -library_name $library -cell_name $name $out/$library.lib
  if {![file exists $out/$library.lib] || [catch {exec grep -c {^ *pin *(} $out/$library.lib} pins]} {
    fail "no pin in $out/$library.lib"
  }
  puts "handoff: wrote $out/$library.lib with $pins pins"
}
puts "handoff: $mode at $corner done"
