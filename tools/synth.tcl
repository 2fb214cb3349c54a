set level [lindex $argv 0]
set threads 4
set out build/$level
set units 0
set boxes {}
set includes {}
set sources {}
set constraints {}
set words [lrange $argv 1 end]
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    -threads {set words [lassign $words threads]}
    -blackbox {set words [lassign $words box]; lappend boxes $box}
    -include {set words [lassign $words folder]; lappend includes $folder}
    -out {set words [lassign $words out]}
    -sdc {set words [lassign $words constraints]}
    -units {set units 1}
    default {lappend sources $word}
  }
}
if {$level eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl LEVEL \[-threads N\] \[-out FOLDER\] \[-sdc FILE\] \[-units\] \[-blackbox MODULE\]... \[-include FOLDER\]... FILE..."
}

file mkdir $out
set_thread_count $threads

# libraries, slow corner
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# cells left to later stages
# Scan flops come in by the scan swap after the floorplan, so synthesis must map to their plain twins.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold}
# The library bars the scan clock gate, but the clock-gate wrapper instantiates it by name.
unset_dont_use sg13g2_slgcp_1

# registers as written
# Registers stay one for one with the source, so the sign-off RTL check and equivalence can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is kept for the area table by unit. That netlist is a little larger than the flat one and
# is never laid out.
if {$units} {
  set_keep_hierarchy -all
}

# sources
foreach box $boxes {
  read_rtl -blackbox $box
}
foreach folder $includes {
  read_rtl -include $folder
}
read_rtl -top $level {*}$sources

if {$constraints eq ""} {
  set constraints constraints/$level/func.sdc
}
read_sdc -read_dir /opt/signoff $constraints

file delete -force $out/stages
synthesize -effort high -stages $out/stages

# reports
report_results > $out/synth_results.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
report_self_check > $out/synth_self_check.txt

# cell count and area
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 macros 0 blackboxes 0 area_um2 0.0 flop_area_um2 0.0 buffer_area_um2 0.0 macro_area_um2 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$master in $boxes || $area eq ""} {
    dict incr counts blackboxes
    continue
  }
  if {[get_property $cell is_macro] || $master in $macros} {
    dict incr counts macros
    dict set counts macro_area_um2 [expr {[dict get $counts macro_area_um2] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts area_um2 [expr {[dict get $counts area_um2] + $area}]
  if {[string match sg13g2_*df* $master]} {
    dict incr counts flops
    dict set counts flop_area_um2 [expr {[dict get $counts flop_area_um2] + $area}]
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
    dict set counts buffer_area_um2 [expr {[dict get $counts buffer_area_um2] + $area}]
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
set channel [open $out/synth.stat w]
puts $channel "level $level"
dict for {name value} $counts {
  if {[string match *area* $name]} {
    set value [format %.1f $value]
  }
  puts $channel "$name $value"
}
puts $channel "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $channel "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $channel

# area by unit, flops counted as their scan twins too
if {$units} {
  set twin_area {}
  foreach {plain scan} {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2} {
    dict set twin_area $plain [get_property [get_lib_cells $scan] area]
  }
  set table [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$master in $boxes || $master in $macros || $area eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? $level : [lindex [split $name /] 0]}]
    if {![dict exists $table $unit]} {
      dict set table $unit {0 0 0.0 0.0 0.0}
    }
    lassign [dict get $table $unit] cells flops flop_area scan_area logic_area
    incr cells
    if {[dict exists $twin_area $master]} {
      incr flops
      set flop_area [expr {$flop_area + $area}]
      set scan_area [expr {$scan_area + [dict get $twin_area $master]}]
    } else {
      set logic_area [expr {$logic_area + $area}]
    }
    dict set table $unit [list $cells $flops $flop_area $scan_area $logic_area]
  }
  set channel [open $out/units.tsv w]
  puts $channel "unit\tcells\tflops\tflop_um2\tscan_flop_um2\tlogic_um2"
  foreach unit [lsort -dictionary [dict keys $table]] {
    lassign [dict get $table $unit] cells flops flop_area scan_area logic_area
    puts $channel [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $unit $cells $flops $flop_area $scan_area $logic_area]
  }
  close $channel
}

write_netlist $out/synth.v
