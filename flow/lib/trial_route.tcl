source [file join [file dirname [info script]] kit.tcl]
open_stage 5_place

# trial global route for congestion, with the routing stage's layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $signal_layers -] 1] 0.15
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
