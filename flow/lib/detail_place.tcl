source [file join [file dirname [info script]] kit.tcl]
open_stage 4_4_repair
read_sdc $::env(SDC_FILE)

detailed_placement
check_placement -verbose
save_stage 5_place

# placed timing at the slow corner
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_progress "detailed placement"
set report $build/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
