source [file join [file dirname [info script]] kit.tcl]
open_stage 3_grid

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

save_stage 4_1_global
