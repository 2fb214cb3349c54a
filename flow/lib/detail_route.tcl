source [file join [file dirname [info script]] kit.tcl]
open_stage 7_groute
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# antennas left by the route get diodes, and a second route joins them
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
}

# Nets that the router left in violation are ripped up and routed again, with the rest of the wiring kept, for as
# long as the count falls.
proc violating_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  return [dict keys $names]
}
proc router_violations {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
set left [router_violations $build/8_route_drc.rpt]
for {set call 0} {$call < 3 && $left > 0} {incr call} {
  foreach name [violating_nets $build/8_route_drc.rpt] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set count [router_violations $build/8_route_drc.rpt]
  puts "detailed route: $count violations left after ripping up the nets in violation"
  if {$count >= $left} {
    break
  }
  set left $count
}
check_antennas -report_file $build/8_route_antenna.rpt

save_stage 8_route

# timing on extracted wires, nominal at both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
report_progress "detailed route"
report_stage 8_route
