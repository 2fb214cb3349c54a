# clocks of the nets that the patch meets
create_clock -name clk -period 8.0 [get_ports {clk hold_gate_clk}]
create_clock -name hclk -period 20.0 [get_ports capture_gate_clk]
set_clock_groups -asynchronous -group clk -group hclk

# arrivals at the patch as the routed release 1.1 top gives them
# stat_held reaches the held copy on the release hold bits' data nets, late in the cycle.
set_input_delay 4.5 -clock clk [get_ports stat_held*]
set_input_delay 1.0 -clock clk [get_ports {clear_pulse load core_rst_n}]

# The read decode's registers stand at the north edge and the read logic at the foot of the column, so their
# outputs arrive after about 1.6 ns of wire, and the max must leave about as much for the wire back up to the
# read data drivers ahead of the port's 10 ns output delay.
set_input_delay 2.0 -clock hclk [get_ports {capture held_captured* base_rdata*}]
set_input_delay 5.0 -clock hclk [get_ports {read_phase phase_word* core_ready_synced snapshot_valid}]
set_output_delay 13.0 -clock hclk [get_ports ahb_rdata*]
