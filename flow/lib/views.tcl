# hand-off views at one end of the fill, from that copy's parasitics of make fill-timing
if {[info exists ::env(VIEW_END)]} {
  set design $::env(LEVEL)
  set build $::env(BUILD_ROOT)/$design
  set corner $::env(CORNER)
  set_thread_count $::env(THREADS)
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  # Inside a top the slice's hand-off view of the same end stands for the slices, because their clock tree arcs join
  # the top's clock pin.
  if {[info exists ::env(SLICE_VIEW)]} {
    read_liberty $::env(SLICE_VIEW)
  }
  read_db $build/final.odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set spef $::env(VIEW_SPEF)
  set views $build/views
  set name ${design}_${corner}_$::env(VIEW_END)
} else {
  # layout views, from the layout's own parasitics and the slice's layout views, as the top's layout was built
  source [file join [file dirname [info script]] kit.tcl]
  open_stage final
  set spef $build/final_$corner.spef
  set views $build/$::env(VIEW_DIR)
  set name ${design}_$corner
}
source [file join [file dirname [info script]] abstract_lef.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

file mkdir $views
write_timing_model -library_name $name $views/$name.lib
# The abstract is the same at both ends, so the grounded end's sessions leave it to the unfilled end's.
if {$corner eq "slow" && !([info exists ::env(VIEW_END)] && $::env(VIEW_END) eq "grounded")} {
  write_block_abstract $views/$design.lef
}
