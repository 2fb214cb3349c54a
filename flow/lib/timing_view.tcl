source [file join [file dirname [info script]] kit.tcl]
open_stage 5_place
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
