source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/abstract_lef.tcl
open_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The hand-off views take the parasitics of one end of the fill (VIEW_SPEF and VIEW_END, from the copies of make
# fill-timing); the top's layout was built against the slice's views from the layout's own parasitics, which stay in
# layout_views (VIEW_DIR).
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $build/final_$corner.spef
}

set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $build/$::env(VIEW_DIR)
}
set end ""
if {[info exists ::env(VIEW_END)]} {
  set end _$::env(VIEW_END)
}
file mkdir $views
write_timing_model -library_name ${design}_$corner$end $views/${design}_$corner$end.lib
# The abstract is the same at both ends, so the unfilled end's slow session alone writes it.
if {$corner eq "slow" && $end ne "_grounded"} {
  write_block_abstract $views/$design.lef
}
