set slices [instances_of wcb_slice]
set queue_macros [instances_of RM_IHPSG13_2P_512x32*]
lassign [master_size wcb_slice] slice_width slice_height
lassign [master_size [[[lindex $queue_macros 0] getMaster] getName]] queue_length queue_depth
set row 3.78

# centre column: queue macros turned on their side, pins towards the column logic
# Rows are cut half a channel to either side of every block, which clears the plain channels and
# keeps the queue macros' halo in the column.
set side_halo [expr {$slice_channel / 2}]
set column_width [snap [expr {3 * $side_halo + $queue_depth + $column_logic}] 0.48]
set row_width [expr {4 * $slice_width + 2 * $slice_channel + $column_width}]
set core_width [expr {ceil($row_width / 0.48) * 0.48}]
set band_height [expr {ceil(($slice_height + 2 * $slice_halo) / $row) * $row}]

# free rows of the column: its width less the cut at both slices, less the queue macros and their cut
set macro_keepout [expr {2 * ($queue_depth + $side_halo) * ($queue_length + 2 * $slice_halo)}]
set column_free [expr {($column_width - 2 * $side_halo) * $band_height - $macro_keepout}]

# strips at the utilization over the full core width
set south_area 0.0
foreach pattern $south_cells {
  set south_area [expr {$south_area + [swapped_cell_area $pattern]}]
}
set north_area [expr {[swapped_cell_area] - $south_area}]
set south_height [expr {max(1, round($south_area / $utilization / $core_width / $row)) * $row}]
set north_height [expr {max(1, round(($north_area / $utilization - $column_free) / $core_width / $row)) * $row}]
set core_height [expr {$south_height + $band_height + $north_height}]

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: north cells %.0f um2, south cells %.0f um2, strips %.2f and %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.2f mm2, %.2f to 1)" \
  $north_area $south_area $north_height $south_height $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
source $flow_dir/lib/tracks.tcl

# slices in one row, west to east
set slice_y [expr {$margin_y + $south_height + $slice_halo}]
set x $margin_x
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr {$x + $slice_width + ($index == 1 ? $column_width : $slice_channel)}]
}

# queue macros stacked at the north end of the column
set column_x [expr {$margin_x + 2 * $slice_width + $slice_channel + $side_halo}]
set top [expr {$margin_y + $south_height + $band_height - $slice_halo}]
foreach macro $queue_macros {
  set top [expr {$top - $queue_length}]
  place_macro -macro_name [$macro getName] -location [list $column_x $top] -orientation R90 -exact
  $macro setPlacementStatus FIRM
  set top [expr {$top - 2 * $slice_halo}]
}

cut_rows -halo_width_x $side_halo -halo_width_y $slice_halo

# north edge: span west of the column centre, bus interface east of it
set centre [expr {$margin_x + 2 * $slice_width + $slice_channel + $column_width / 2}]
set west_pins [ports_matching {scan_* clk rst_n span_*}]
set start [snap [expr {$centre - [llength $west_pins] * $pin_pitch - $pin_pitch}] 0.48]
place_pin_row $west_pins north $start $pin_pitch
place_pin_row [ports_matching {hclk hresetn ahb_*}] north [snap [expr {$centre + $pin_pitch}] 0.48] $pin_pitch

# coverage south at the centre
set coverage_pins [ports_matching {cov_*}]
place_pin_row $coverage_pins south [snap [expr {$centre - [llength $coverage_pins] * $pin_pitch / 2}] 0.48] $pin_pitch

# texture return along the north strip, the same order on both edges
set texture_in [ports_matching {tex_in_valid tex_in_data*}]
set texture_out [ports_matching {tex_out_valid tex_out_data*}]
set start [snap [expr {$die_height - $margin_y - [llength $texture_in] * $texture_pin_pitch}] 0.42]
place_pin_row $texture_in west $start $texture_pin_pitch
place_pin_row $texture_out east $start $texture_pin_pitch
