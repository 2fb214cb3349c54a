source [file join [file dirname [info script]] kit.tcl]
open_stage 3_grid
read_sdc $::env(SDC_FILE)

# timing-driven spreading on estimated wires
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_progress "global placement"

save_stage 4_1_global
