# Scan shift and capture mode

# Both clock pins driven by the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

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

# Test mode is held high, which bypasses both reset synchronizers and enables scan_out.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {upd*_req_ready upd*_rsp_*}]
set_load 0.010 [get_ports {snp_req_ready snp_rsp_valid snp_rsp_hit snp_rsp_data* snp_rsp_poison*}]
set_load 0.010 [get_ports {ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ports of the clk domain, chains 0 to 6 included
set core_inputs [get_ports {upd*_req_valid upd*_req_alloc upd*_req_dw* upd*_req_addr* upd*_req_index* upd*_req_data*
  snp_req_valid snp_req_addr* snp_rsp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {upd*_req_ready upd*_rsp_* snp_req_ready snp_rsp_valid snp_rsp_hit snp_rsp_data* snp_rsp_poison*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports of the ring domain, chain 7 included
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan enable reaches the flops of both domains
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0 -add_delay [get_ports scan_en]

# Asynchronous resets
# With scan_mode high, rst_n and ring_rst_n drive the reset pins of their domains directly. Both stay
# asynchronous to the tester clocks, so bound them to the shift period and drop hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The tester drives the two clock pins without a fixed phase, and no chain crosses between the domains.
# Bound each direction to the shift period and drop hold, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
