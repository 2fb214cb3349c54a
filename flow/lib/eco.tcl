source [file join [file dirname [info script]] kit.tcl]
open_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers
lassign [split $signal_layers -] bottom_layer top_layer
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# parasitics of the routed layout at each corner
# The rules are nominal, so the slow and fast corners scale their capacitance as the final stage does.
proc read_routed_parasitics {} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rules {*}$::extract_options
  write_spef $::build/9_eco_typ.spef
  set channel [open $::build/9_eco_typ.spef]
  set text [read $channel]
  close $channel
  foreach name $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    set channel [open $::build/9_eco_$name.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $name $::build/9_eco_$name.spef
  }
}
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
  set extract_options $::env(EXTRACT_OPTIONS)
}

# Without the router's own repair (tools/), the routed layout is repaired in one incremental round: the
# changed cells are placed around the others held in place, their nets lose their wires and are routed again.
proc routed_repair {setup_margin hold_margin limit_margin} {
  set block [ord::get_db_block]
  read_routed_parasitics
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_limits -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/9_eco_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# edits of a level on the routed layout, in an incremental round of their own
# The edited cells are placed around the others held in place, and every net of an edited cell, clock nets too,
# loses its wires and is routed again.
proc routed_edit {edits} {
  set block [ord::get_db_block]
  read_routed_parasitics
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/9_eco_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}
set level_edits {}
source $flow_dir/$design/eco.tcl
if {$level_edits ne ""} {
  routed_edit $level_edits
}

# setup, slew, load and fanout, then hold in the functional mode
set_max_transition $repair_transition [current_design]
routed_repair $eco_setup_margin $eco_hold_margin $eco_limit_margin

# a second round with the case analysis on the scan controls lifted, so that the limits of their trees are
# repaired on the routed wires too
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
routed_repair $eco_setup_margin $eco_hold_margin $eco_limit_margin
set_case_analysis 0 $scan_controls
check_antennas -report_file $build/9_eco_antenna.rpt
drt::check_drc -output_file $build/9_eco_drc.rpt -fixed_pairs off
save_stage 9_eco
read_routed_parasitics
report_progress "routed repair"
report_stage 9_eco

# hold in shift mode, where scan_en is timed at its port and every flop either shifts or captures
# A new mode starts without constraints, so this comes last. The repair of limits keeps scan_mode high here.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set scan_case {scan_mode 1}
proc shift_hold {} {
  tcl::mathfunc::min {*}[lmap scene $::corners {corner_slack $scene min}]
}
set shift_hold [shift_hold]
puts [format "shift mode: hold slack %.3f ns at the worst corner of %s" $shift_hold $corners]
if {$shift_hold < 0} {
  routed_repair 0.0 $eco_hold_margin $eco_limit_margin
  check_antennas -report_file $build/9_eco_antenna.rpt
  drt::check_drc -output_file $build/9_eco_drc.rpt -fixed_pairs off
  save_stage 9_eco
  read_routed_parasitics
  puts [format "shift mode after repair: hold slack %.3f ns at the worst corner" [shift_hold]]
}
