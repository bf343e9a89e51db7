# Timing repair around the held port buffers

# Run a repair with the port buffers released and hold them again after it
proc with_port_buffers_released {command args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  $command {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "repair: [llength $held] port buffers released for $command and held again"
}

# Repair setup with the port buffers held, then hold with them released. Hold repair stops with
# RSZ-3009 when it must put a delay cell between a port and its held buffer (upd3_req_data[3] at
# global route on base), and it only adds cells, so the buffers are not at risk while released.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[llength $args]} {
      ::flow_repair_timing_helper {*}$args
      return
    }
    ::flow_repair_timing_helper -setup
    with_port_buffers_released ::flow_repair_timing_helper -hold
  }
}

# Repair slew and capacitance with the port buffers released as well. It stopped global route on
# the final revision with RSZ-3006 when it had to buffer upd0_req_data[6] ahead of its held buffer,
# and it resizes buffers but removes none.
if {[info commands ::repair_design_helper] ne "" && [info commands ::flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::flow_repair_design_helper
  proc ::repair_design_helper {args} {
    with_port_buffers_released ::flow_repair_design_helper {*}$args
  }
}
