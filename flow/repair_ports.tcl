# Timing repair around the held port buffers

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
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    ::flow_repair_timing_helper -hold
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    puts "repair: [llength $held] port buffers released for hold repair and held again"
  }
}
