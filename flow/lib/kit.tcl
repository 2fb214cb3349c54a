set design $::env(LEVEL)
set build $::env(BUILD_ROOT)/$design
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$design/setup.tcl

set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]

# views at one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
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

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach block $hard_blocks {
  read_liberty $::env(BUILD_ROOT)/$block/${block}_$corner.lib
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
