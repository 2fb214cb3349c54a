source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/abstract_lef.tcl
open_stage $::env(ABSTRACT_STAGE)

write_block_abstract $build/$design.lef
