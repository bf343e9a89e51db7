# Placed timing at the slow corner

read_db $::env(FLOW_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Report the worst slack and paths before and after a setup repair pass
proc report_stage {stage} {
  # The STA returns seconds
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts "place_timing: $stage wns [format %.3f $wns] tns [format %.1f $tns]"
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
}
report_stage placed

# Repair setup the way the tree stage will, so the figure shows what the RTL leaves
repair_timing -setup -skip_pin_swap
report_stage repaired
