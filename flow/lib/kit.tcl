set design $::env(LEVEL)
set build $::env(BUILD_ROOT)/$design
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$design/setup.tcl

set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]

# corners: one for views and reports, slow and fast together for repair
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner [lindex $corners 0]
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# The platform's technology LEF, which sign-off reads too, names the TopMetal via rules differently from the kit's.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
foreach block $hard_blocks {
  read_lef $::env(BUILD_ROOT)/$block/$block.lef
}

proc read_corner_libraries {name {scene ""}} {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
  set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach memory $::memories {
    read_liberty {*}$option $::kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  # BLOCK_LIB_DIR takes a block's views from a folder of its own (its hand-off views), for checks of those views
  foreach block $::hard_blocks {
    set folder $::env(BUILD_ROOT)/$block
    if {[info exists ::env(BLOCK_LIB_DIR)]} {
      set folder $folder/$::env(BLOCK_LIB_DIR)
    }
    read_liberty {*}$option $folder/${block}_$name.lib
  }
}

if {[llength $corners] == 1} {
  read_corner_libraries $corner
} else {
  define_corners {*}$corners
  foreach name $corners {
    read_corner_libraries $name $name
  }
}

# flops and their scan twins
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1

proc open_stage {name} {
  read_db $::build/$name.odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  spread_wire_rc
}

# wire estimates at each corner's extraction
# The platform's values are nominal. Extraction at the slow corner takes 1.12 times the capacitance and at
# the fast corner 0.88 times, as sign-off does, so the estimates of a session with both corners follow.
proc spread_wire_rc {} {
  if {[llength $::corners] < 2} {
    return
  }
  set channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach name $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    foreach {line layer resistance capacitance} \
      [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} \
      [regexp -all -inline {set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $text] {
      set_wire_rc -corner $name $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# slack and utilization between steps
# Utilization counts standard cells over the rows that the floorplan left, as the floorplan was sized.
proc report_progress {step} {
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  puts [format "%s: worst slack %.3f ns, total negative slack %.1f ns, %d cells, utilization %.1f%%" $step \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [llength [[ord::get_db_block] getInsts]] \
    [expr {100.0 * $cell_area / $row_area}]]
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# worst slack of one corner, setup (max) or hold (min)
proc corner_slack {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format slack_only]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)\s*$} $line -> slack] && [string is double -strict $slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay paths at corner $scene"
  }
  return $worst
}

# timing report of a stage, and its worst slacks as lines that scripts read
proc report_stage {name} {
  file mkdir $::build/timing
  set report $::build/timing/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  set summary {}
  foreach scene $::corners {
    lappend summary [format "slack %s setup %s %.3f" $name $scene [corner_slack $scene max]]
    lappend summary [format "slack %s hold %s %.3f" $name $scene [corner_slack $scene min]]
  }
  set channel [open $report a]
  puts $channel [join $summary \n]
  close $channel
  puts [join $summary \n]
}

# global route adjustments, kept equal in the trial route and the routing stage
# The tracks follow the cell grid (0.48 um by 0.42 um), so detailed routing needs only a modest reserve. Metal2
# and Metal3 keep more of it than the layers above for the cells' pin access.
# TopMetal2 keeps all its tracks: they stand 4 um apart, so a gcell holds one or two, and any cut takes a
# whole track from it.
proc adjust_routing_layers {} {
  set_global_routing_layer_adjustment Metal2-Metal3 0.3
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# repair after the tree and on global routes, the same at both levels
# Hold is repaired 0.1 ns past zero at the fast corner, because the SRAM inputs lose hold once wires are
# extracted. Setup reads worse on global routes than after extraction, so the margin there is smaller.
set hold_margin 0.1
set routed_setup_margin 0.1
set routed_limit_margin 20

# repair on the routed layout
# Extraction already holds the wires, so setup and hold keep only a small margin. Slew and load keep some,
# because sign-off extracts each corner on its own.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_limit_margin 15

# repair of slew, load and fanout, the scan controls' trees among them
# The functional constraints hold scan_en and scan_mode by case analysis, and repair passes over the nets of such
# ports, so every repair of limits runs with the case lifted and then puts back the levels of the session's mode
# (scan_case). Repair also holds every transition to 0.75 ns, well inside the kit's limits: at the slow corner a
# slow edge makes a gate's delay grow fastest with its load, and weak drivers on long nets then read far later once
# extracted.
set repair_transition 0.75
set scan_case {scan_en 0 scan_mode 0}
proc repair_limits {args} {
  set controls [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $controls
  set_max_transition $::repair_transition [current_design]
  repair_design {*}$args
  dict for {name level} $::scan_case {
    set_case_analysis $level [get_ports $name]
  }
}

# antenna repair and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
