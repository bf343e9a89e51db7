# Macro and grid comparison

set supply_layers {Metal5 TopMetal1}

# List the macros and the supply shapes on the supply layers of one database
proc frame {path} {
  if {![file readable $path]} {
    puts "compare_frame: FAIL cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend items "macro [$inst getName] [$master getName] [join [$inst getLocation]] [$inst getOrient]"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[llength [lsearch -all -inline -regexp $layers "^([join $::supply_layers |])$"]]} {
            lappend items "via [$net getName] [$via getName] [join [$box getViaXY]]"
          }
        } elseif {[set layer [[$box getTechLayer] getName]] in $::supply_layers} {
          lappend items "shape [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $items
}

proc count {items pattern} {
  return [llength [lsearch -all -glob $items $pattern]]
}

set base [frame $::env(FRAME_BASE)]
set design [frame $::env(FRAME_ODB)]
puts "compare_frame: $::env(FRAME_ODB) against $::env(FRAME_BASE)"
puts "compare_frame: base has [count $base {macro *}] macros, [count $base {shape * Metal5 *}] Metal5 and\
  [count $base {shape * TopMetal1 *}] TopMetal1 supply shapes and [count $base {via *}] supply vias"

# Refuse an empty reference, which would compare equal to anything
if {[count $base {macro *}] == 0 || [count $base {shape * Metal5 *}] == 0 || [count $base {shape * TopMetal1 *}] == 0} {
  puts "compare_frame: FAIL the base database has no macros or no supply straps"
  exit 1
}

# Report what either side lacks
set failures 0
foreach {label from to} [list "missing from the design" $base $design "not in the base" $design $base] {
  set seen [dict create]
  foreach item $to {
    dict set seen $item 1
  }
  set lacking {}
  foreach item $from {
    if {![dict exists $seen $item]} {
      lappend lacking $item
    }
  }
  foreach item [lrange $lacking 0 19] {
    puts "compare_frame: $label: $item"
  }
  if {[llength $lacking] > 20} {
    puts "compare_frame: $label: [expr {[llength $lacking] - 20}] more"
  }
  incr failures [llength $lacking]
}

if {$failures} {
  puts "compare_frame: FAIL $failures differences"
  exit 1
}
puts "compare_frame: passed, the same macros and supply straps"
