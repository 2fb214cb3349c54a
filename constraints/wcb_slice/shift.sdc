# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set data_in [get_ports {op_valid op_kind* op_tile op_y* op_half op_first_lane* op_last_lane* op_first_mask* op_last_mask* op_inc* op_rule res_credit stat_clear}]
set_input_delay {*}$core -max 10.0 $data_in
set_input_delay {*}$core -min 0.0 $data_in
set data_out [get_ports {op_ready res_valid res_data* stat_clamp* stat_dry* stat_held* stat_init_done}]
set_output_delay {*}$core -max 10.0 $data_out
set_output_delay {*}$core -min 0.0 $data_out

# scan
set_input_delay {*}$core -max 10.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 10.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# scan enable
# scan_en changes between shift and capture, so it is timed like a data input, against the arrival that the top
# gives it. In the routed top with its root delay chain it reached the slice's pin from 0.91 ns (u_slice1, fast
# corner) to 21.03 ns (u_slice3, slow corner) after the mean clock arrival at the slice's registers, because the top's
# own tree takes up to 10.8 ns after its 10 ns budget. The minimum is rounded down to the top's 0 ns and the maximum
# up to 22 ns.
set_input_delay {*}$core -max 22.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# In scan mode rst_n reaches the flops' reset pins straight from the port and is held inactive while shifting, so its arrival is bounded instead of timed to the clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester releases the reset long before the first shift edge, so removal is not a timing path.
set_false_path -hold -from [get_ports rst_n]
