# Rebuffer chain removal

# The timing repair can string long chains of one-input rebuffer cells on a path, each driving
# only the next one, and then fail on that path. The final revision's tree stage left chains of
# 28, 24, 16 and 10 such cells, 3.8 ns on the worst path into u_snoop.line_data. Every chain of
# three or more is removed after each timing repair, which hands the path back to the next one.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }

    # Start only at a chain's head
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} {
      continue
    }

    # Follow single loads down the chain
    set chain [list $inst]
    set cell $inst
    while {1} {
      set next ""
      set loads 0
      foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
          if {[string match rebuffer* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || $loads != 1} {
        break
      }
      lappend chain $next
      set cell $next
    }
    if {[llength $chain] >= 3} {
      lappend names {*}[lmap cell $chain {$cell getName}]
    }
  }
  return $names
}

# An empty argument list would make remove_buffers strip every buffer, clock tree included
proc remove_rebuffer_chains {} {
  set names [rebuffer_chains]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer_chains: [llength $names] chained rebuffer cells removed"
}

# Remove the chains after every timing repair of the flow
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args
    remove_rebuffer_chains
  }
}
