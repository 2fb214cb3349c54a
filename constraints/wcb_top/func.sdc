# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# Scan controls are tied low in the system, so only mission paths are timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# clk: span input
set span_in [get_ports {span_valid span_data*}]
set_input_delay {*}$core -max 3.2 $span_in
set_input_delay {*}$core -min 0.0 $span_in
set_output_delay {*}$core -max 3.2 [get_ports span_ready]
set_output_delay {*}$core -min 0.0 [get_ports span_ready]

# clk: coverage output
set_input_delay {*}$core -max 3.6 [get_ports cov_ready]
set_input_delay {*}$core -min 0.0 [get_ports cov_ready]
set cov_out [get_ports {cov_valid cov_data*}]
set_output_delay {*}$core -max 3.6 $cov_out
set_output_delay {*}$core -min 0.0 $cov_out

# clk: texture pass-through
set tex_in [get_ports {tex_in_valid tex_in_data*}]
set_input_delay {*}$core -max 4.0 $tex_in
set_input_delay {*}$core -min 0.0 $tex_in
set tex_out [get_ports {tex_out_valid tex_out_data*}]
set_output_delay {*}$core -max 4.0 $tex_out
set_output_delay {*}$core -min 0.0 $tex_out

# clk: scan chains 0 to 4
# The chain ends carry no function here. They take the loosest budget of their clock, so the stitched chains need no exception.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# hclk: bus slave
set ahb_in [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready hresetn}]
set_input_delay {*}$bus -max 10.0 $ahb_in
set_input_delay {*}$bus -min 0.0 $ahb_in
set ahb_out [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_output_delay {*}$bus -max 10.0 $ahb_out
set_output_delay {*}$bus -min 0.0 $ahb_out

# hclk: scan chain 5
set_input_delay {*}$bus -max 10.0 [get_ports {scan_in[5]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$bus -max 10.0 [get_ports {scan_out[5]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[5]}]

# core reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asserted without regard to either clock and released through a two-flop synchronizer, so its arrival is bounded instead of timed to a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is not a timing path, because release is resampled by two flops.
set_false_path -hold -from [get_ports rst_n]

# clock crossings
# clk and hclk are asynchronous. Control bits cross through two-flop synchronizers and counters cross in registers held stable for a request and acknowledge handshake, so each path needs only a bounded delay.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The capturing flop samples asynchronously, so no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
