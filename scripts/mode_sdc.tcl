source flow/lib/kit.tcl
open_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
