source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/geometry.tcl

read_verilog $build/synth.v
link_design $design

# one tie cell for every tied pin, so that no tie net runs along the memories
# They are made ahead of the floorplan, which then counts them and gives each the fence of its load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
foreach inst [concat [instances_of sg13g2_tielo] [instances_of sg13g2_tiehi]] {
  $inst setPlacementStatus NONE
}

source $flow_dir/$design/floorplan.tcl

save_stage 1_floorplan
