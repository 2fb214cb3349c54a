source [file join [file dirname [info script]] kit.tcl]
open_stage $::env(ABSTRACT_STAGE)

# A view from before the clock tree would give the clock pin the load of every register of the block and no
# insertion delay, so the early view is taken once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
