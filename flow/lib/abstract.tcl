source [file join [file dirname [info script]] kit.tcl]
open_stage $::env(ABSTRACT_STAGE)

write_abstract_lef -bloat_occupied_layers $build/$design.lef
