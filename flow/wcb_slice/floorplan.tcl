# outline from the cell area
set index_macros [instances_of RM_IHPSG13_2P_256x32*]
set fragment_macros [instances_of RM_IHPSG13_2P_512x32*]
set column [concat $index_macros $fragment_macros]

set cell_area [swapped_cell_area]
set free_area [expr {$cell_area / $utilization}]

# keep-outs in whole rows, so the rows left match the free area
# The west halo lies outside the core and is left out.
set row 3.78
set channel [expr {ceil(($pin_channel - 2 * $macro_halo) / $row) * $row}]
set keepout_area 0.0
set column_height [expr {3 * $channel}]
foreach inst $column {
  lassign [master_size [[$inst getMaster] getName]] width height
  set rows_height [expr {ceil(($height + 2 * $macro_halo) / $row) * $row}]
  set keepout_area [expr {$keepout_area + ($width + $macro_halo) * $rows_height}]
  set column_height [expr {$column_height + $rows_height}]
}

set core_width [snap [expr {sqrt(($free_area + $keepout_area) / $aspect)}] 0.48]
set core_height [snap [expr {$aspect * $core_width}] $row]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2 after scan swap, free %.0f um2, keep-out %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $free_area $keepout_area $core_width $core_height $die_width $die_height]
source $flow_dir/lib/tracks.tcl

# macro column on the west edge
# Pairs face each other: the upper macro is R0 with its pins on its south edge, the lower one MX, and the
# channel between them takes the read capture registers.
set top [expr {$margin_y + $core_height - floor(($core_height - $column_height) / 2 / $row) * $row}]
foreach {upper lower} $column {
  set height [lindex [master_size [[$upper getMaster] getName]] 1]
  set bottom [expr {$top - $macro_halo - $height}]
  place_macro -macro_name [$upper getName] -location [list $margin_x $bottom] -orientation R0 -exact
  set top [expr {$top - ceil(($height + 2 * $macro_halo) / $row) * $row - $channel}]
  set height [lindex [master_size [[$lower getMaster] getName]] 1]
  set bottom [expr {$top - $macro_halo - $height}]
  place_macro -macro_name [$lower getName] -location [list $margin_x $bottom] -orientation MX -exact
  set top [expr {$top - ceil(($height + 2 * $macro_halo) / $row) * $row}]
}
foreach inst $column {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# read capture registers in the pin channels
foreach inst $column {
  place_capture_registers $inst $macro_halo
}

# op pins above the index address pins, result and status pins south
# The counters are kept at the result register, so their pins join the south edge.
set address_x [expr {$margin_x + [lindex [master_size [[[lindex $index_macros 0] getMaster] getName]] 0] / 2}]
set op_pins [ports_matching {op_*}]
set start [snap [expr {$address_x - [llength $op_pins] * $pin_pitch / 2}] 0.48]
set next [place_pin_row $op_pins north $start $pin_pitch]
place_pin_row [ports_matching {clk rst_n scan_en scan_mode scan_in}] north $next $pin_pitch

set result_pins [ports_matching {res_* stat_* scan_out}]
set start [snap [expr {$margin_x + ($core_width - [llength $result_pins] * $pin_pitch) / 2}] 0.48]
place_pin_row $result_pins south $start $pin_pitch
