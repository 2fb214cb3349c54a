source [file join [file dirname [info script]] kit.tcl]
open_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers

# level-specific work ahead of the route, such as diodes at block pins
source $flow_dir/$design/pre_route.tcl

# The route stops on overflow, so detailed routing never starts from an overfull die.
global_route -congestion_report_file $build/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_progress "global route"

# antennas, then timing on the routed estimate
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
estimate_parasitics -global_routing
# Extraction at the slow corner reads 12% more capacitance than these estimates, so slew and load keep a margin.
repair_limits -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers can take more loads than the kit's fanout limit of 8
# The last repair splits them again, which only adds delay on the hold paths.
repair_limits
repair_timing -hold -hold_margin $hold_margin
repair_limits
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt
estimate_parasitics -global_routing
report_progress "global route repair"

# guides that a level fixes itself, such as wires with a track of their own
if {[file exists $flow_dir/$design/route_guides.tcl]} {
  source $flow_dir/$design/route_guides.tcl
}

save_stage 7_groute
report_stage 7_groute
