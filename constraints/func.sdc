# Functional mode

# Core clock, 137 MHz
create_clock -name clk -period 7.299 [get_ports clk]

# Register ring clock, 20 MHz
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Margins for every clock
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  # The implementation flow leaves scan_mode and scan_en free so that the shift paths get hold repair.
  # Sign-off reads this file without FLOW_SCAN_FREE and holds both low.
  set flow_scan_free 1
} else {
  set flow_scan_free 0
  # Functional operation holds both test pins low.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {upd*_req_ready upd*_rsp_*}]
set_load 0.010 [get_ports {snp_req_ready snp_rsp_valid snp_rsp_hit snp_rsp_data* snp_rsp_poison*}]
set_load 0.010 [get_ports {ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Update ports
set update_inputs [get_ports {upd*_req_valid upd*_req_alloc upd*_req_dw* upd*_req_addr* upd*_req_index* upd*_req_data*}]
set update_outputs [get_ports {upd*_req_ready upd*_rsp_*}]
set_input_delay {*}$core_clock -max 3.65 $update_inputs
set_input_delay {*}$core_clock -min 0.0 $update_inputs
set_output_delay {*}$core_clock -max 3.65 $update_outputs
set_output_delay {*}$core_clock -min 0.0 $update_outputs

# Snoop channel
set snoop_inputs [get_ports {snp_req_valid snp_req_addr* snp_rsp_ready}]
set snoop_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_hit snp_rsp_data* snp_rsp_poison*}]
set_input_delay {*}$core_clock -max 2.55 $snoop_inputs
set_input_delay {*}$core_clock -min 0.0 $snoop_inputs
set_output_delay {*}$core_clock -max 2.55 $snoop_outputs
set_output_delay {*}$core_clock -min 0.0 $snoop_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan chain inputs, chain 7 on the ring clock
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]

# Scan enable and outputs, timed only in the flow
if {$flow_scan_free} {
  set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
  set_input_delay {*}$ring_clock -max 2.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0.0 -add_delay [get_ports scan_en]
  set_output_delay {*}$core_clock -max 2.0 [get_ports scan_out*]
  set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
  # scan_mode only switches between test and functional operation and is static in either.
  set_false_path -from [get_ports scan_mode]
}

# Asynchronous resets
# rst_n is asserted asynchronously and released through the reset synchronizer of the clk domain, which it
# alone reaches while scan_mode is low. Bound it to one clk period so that the release reaches both stages of
# the synchronizer in the same cycle, and drop hold, which has no meaning for an unclocked input.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n does the same for the synchronizer of the ring domain. Its bound is the shorter of the two periods
# because the ring domain reset also clears the clk side of the ring bridge.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The two clocks are asynchronous and every crossing is a synchronizer or data held under a synchronized
# toggle. Bound each direction to the shorter period so that held data settles before its qualifier arrives,
# and drop hold, which has no meaning between unrelated clocks.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
