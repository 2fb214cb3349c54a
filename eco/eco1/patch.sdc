# clocks of the nets that the patch meets
create_clock -name clk -period 8.0 [get_ports {clk hold_gate_clk}]
create_clock -name hclk -period 20.0 [get_ports capture_gate_clk]
set_clock_groups -asynchronous -group clk -group hclk

# arrivals at the patch as the routed release 1.1 top gives them
# A slice's split count leaves its pin up to 3.6 ns after the slice's clock, about 4.8 ns after the port's edge,
# and the new registers' clock comes about 2 ns after that edge, so the comparator and its wires have about
# 4.9 ns. The tighter input delay here leaves room for the wires from the pins to the foot of the column.
set_input_delay 4.5 -clock clk [get_ports stat_held*]
set_input_delay 1.0 -clock clk [get_ports {clear_pulse load core_rst_n}]
set_input_delay 2.0 -clock hclk [get_ports {capture read_phase phase_word* core_ready_synced snapshot_valid base_rdata*}]
set_output_delay 4.0 -clock hclk [get_ports ahb_rdata*]
