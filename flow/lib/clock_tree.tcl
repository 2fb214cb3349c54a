source [file join [file dirname [info script]] kit.tcl]
open_stage 5_place
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$design/clock.tcl
set_propagated_clock [all_clocks]

# port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_progress "clock tree"

# setup first, then hold at every corner loaded
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers can take more loads than the kit's fanout limit of 8
# The last repair splits them again, which only adds delay on the hold paths.
repair_limits
repair_timing -hold -hold_margin $hold_margin
repair_limits
detailed_placement
check_placement
estimate_parasitics -placement
report_progress "clock tree repair"

save_stage 6_cts
report_stage 6_cts
