# clocks
# The tester drives both clock pins from its one shift clock, in phase, so paths between clk and hclk are timed as synchronous paths.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# The tester holds scan mode high for the whole test, while scan enable is left free and timed at its port below.
set_case_analysis 1 [get_ports scan_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core clock ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_in [get_ports {span_valid span_data* cov_ready tex_in_valid tex_in_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {span_ready cov_valid cov_data* tex_out_valid tex_out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# bus clock ports
set bus [at_mean_arrival hclk]

set bus_in [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready hresetn scan_in[5]}]
set_input_delay {*}$bus -max 10.0 $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set bus_out [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[5]}]
set_output_delay {*}$bus -max 10.0 $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# scan enable
# scan_en changes between shift and capture, so it is timed like a data input from a scan controller flop on the shift clock, with the budget of the other scan ports.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# core reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# In scan mode rst_n reaches the flops' reset pins straight from the port and is held inactive while shifting, so its arrival is bounded instead of timed to a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester releases the reset long before the first shift edge, so removal is not a timing path.
set_false_path -hold -from [get_ports rst_n]

# clock crossings
# Every path from hclk to clk ends at the first stage of a two-flop synchronizer, so its hold decides only the edge on which the synchronizer takes the new level, as in operation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
