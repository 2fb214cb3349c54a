source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/abstract_lef.tcl
open_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_block_abstract $views/$design.lef
}
