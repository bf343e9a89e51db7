# Stage checks on a saved database

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "check: FAIL $message"
  incr failures
}

# Read the slow corner and the flow constraints
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_sdc $::env(FLOW_SDC)

# Check that every endpoint is constrained
puts "check: timing setup"
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup found [llength [regexp -all -inline -line {^Warning.*$} $setup_report]] kinds of fault"
}

# Check the macros: placed, locked, on the grid, inside the core, out of the notch, apart
puts "check: macros"
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {$x0 % 5 || $y0 % 5} {
    fail "$name is off the manufacturing grid"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {$x1 > $notch_x && $y1 > $notch_y} {
    fail "$name reaches into the notch"
  }
  foreach other $boxes {
    lassign $other other_name a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "check: [llength $boxes] macros"

# Check that every supply pin is on its net and the grid holds together
puts "check: supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
set placed [expr {[info exists ::env(FLOW_LEGAL)] && $::env(FLOW_LEGAL)}]
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  if {$placed} {
    set result [catch {check_power_grid -net $net} message]
  } else {
    set result [catch {check_power_grid -net $net -floorplanning} message]
  }
  if {$result} {
    fail "grid of $net: $message"
  }
}

# Check the placement once it is legalized
if {$placed} {
  puts "check: placement"
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
