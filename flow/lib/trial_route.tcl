source [file join [file dirname [info script]] kit.tcl]
open_stage 5_place

# trial global route for congestion, with the routing stage's layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
