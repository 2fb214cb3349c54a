source [file join [file dirname [info script]] kit.tcl]
open_stage 9_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# plain fill, no decap cells
filler_placement $fill_cells
check_placement
global_connect

# database, netlist and constraints before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc

# parasitics by corner
# The platform's rules are nominal, so the slow and fast corners scale their capacitance by the spread of the
# kit's other rule sets, as sign-off does.
define_process_corner -ext_model_index 0 nominal
# A layout that the router left with a violation is still extracted, with the options that tools/ gives, so that
# its views can be written while the violation is listed as open.
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
  set extract_options $::env(EXTRACT_OPTIONS)
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules {*}$extract_options
write_spef $build/final_typ.spef
set nominal [open $build/final_typ.spef]
set text [read $nominal]
close $nominal
foreach {name scale} {slow 1.12 fast 0.88} {
  set channel [open $build/final_$name.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
foreach name $corners {
  read_spef -corner $name $build/final_$name.spef
}
report_progress "final"
report_stage final
