# clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# port budgets
# First estimate from the floorplan, to be redone from the top's placed timing. A port's outside share is the
# top-side wire at 0.1 ns per 100 um, 0.15 ns for each repeater and 0.6 ns of clock to output or 0.3 ns of setup,
# plus the logic on the top side. The rest of the 8 ns period, less uncertainty, belongs to the slice.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# op interface, north edge
# The feeder head registers stand in the north strip right above the slice and drive the op ports with no logic.
# Top side about 450 um (150 um down the strip, 300 um along the edge) with two repeaters: 0.6 + 0.45 + 0.3 = 1.35 ns,
# rounded up to 2.0 ns. op_ready goes the same way back through one gate (about 0.3 ns) to the feeder's head gate
# and valid bits: 0.45 + 0.3 + 0.3 + 0.3 = 1.35 ns, rounded up to 3.0 ns.
set op_in [get_ports {op_valid op_kind* op_tile op_y* op_half op_first_lane* op_last_lane* op_first_mask* op_last_mask* op_inc* op_rule}]
set_input_delay {*}$core -max 2.0 $op_in
set_input_delay {*}$core -min 0.0 $op_in
set_output_delay {*}$core -max 3.0 [get_ports op_ready]
set_output_delay {*}$core -min 0.0 [get_ports op_ready]

# result interface, south edge
# The collector's input register stands in the south strip right below the slice and takes the results with no
# logic: 0.3 ns for 300 um, 0.3 ns of repeaters and 0.3 ns of setup, 0.9 ns, rounded up to 2.5 ns. res_credit
# leaves the collector's second credit register over the same distance: 0.6 + 0.3 + 0.3 = 1.2 ns, rounded up to
# 2.0 ns. Because that register stands at the pins, the top side adds almost nothing for hold, and in the
# routed top of run r12 it fell 0.124 ns short of a zero budget, so the slice holds its results 0.2 ns past the
# edge.
set res_out [get_ports {res_valid res_data*}]
set_output_delay {*}$core -max 2.5 $res_out
set_output_delay {*}$core -min -0.2 $res_out
set_input_delay {*}$core -max 2.0 [get_ports res_credit]
set_input_delay {*}$core -min 0.0 [get_ports res_credit]

# status
# The status counters run to the snapshot registers in the north strip, up to 1.8 mm from the west slice with four
# repeaters: 1.8 + 0.6 + 0.3 = 2.7 ns out, rounded up to 4.0 ns. stat_clear comes from the clear synchronizer
# at the centre column and reached the outer slices at 4.42 ns in the routed top of run r12, so it gets 5.0 ns;
# inside the slice it only clears the counters beside the result register.
set stat_out [get_ports {stat_clamp* stat_dry* stat_held* stat_init_done}]
set_output_delay {*}$core -max 4.0 $stat_out
set_output_delay {*}$core -min 0.0 $stat_out
set_input_delay {*}$core -max 5.0 [get_ports stat_clear]
set_input_delay {*}$core -min 0.0 [get_ports stat_clear]

# scan
# The chain ends carry no function here. They take the loosest core budget, so the stitched chain needs no exception.
set_input_delay {*}$core -max 4.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 4.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asserted asynchronously and in this mode reaches only the two flops of the slice's own reset synchronizer, so its arrival is bounded instead of timed to the clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not a timing path, because that synchronizer resamples the release with two flops.
set_false_path -hold -from [get_ports rst_n]
