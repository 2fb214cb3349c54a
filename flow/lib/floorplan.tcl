source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/geometry.tcl

read_verilog $build/synth.v
link_design $design

source $flow_dir/$design/floorplan.tcl

save_stage 1_floorplan
