# outline from the cell area
set index_macros [instances_of RM_IHPSG13_2P_256x32*]
set fragment_macros [instances_of RM_IHPSG13_2P_512x32*]
set macros [concat $index_macros $fragment_macros]

set cell_area [swapped_cell_area]
set free_area [expr {$cell_area / $utilization}]

# keep-outs in whole sites and rows, so the rows left match the free area
# The macros lie on their side. The outer halos of the index columns lie outside the core and are left out, and
# the fragment column keeps a halo on either side.
set row 3.78
set site 0.48
set keepout_area 0.0
foreach inst $macros {
  lassign [master_size [[$inst getMaster] getName]] length width
  set halos [expr {$inst in $fragment_macros ? 2 : 1}]
  set keepout_area [expr {$keepout_area + ($width + $halos * $macro_halo) * ceil(($length + 2 * $macro_halo) / $row) * $row}]
}

set core_width [snap [expr {sqrt(($free_area + $keepout_area) / $aspect)}] $site]
set core_height [snap [expr {$aspect * $core_width}] $row]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2 after scan swap, free %.0f um2, keep-out %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $free_area $keepout_area $core_width $core_height $die_width $die_height]
source $flow_dir/lib/tracks.tcl

# three macro columns, each a pair stacked north to south
# Index 0 and 1 stand against the west edge with their pins east, index 2 and 3 against the east edge with
# their pins west, and the fragment pair between them with its pins west. The logic of lanes 0 to 3 and the
# fragment ports fill the west band, that of lanes 4 to 7 the east band, and the bands run the full height.
lassign [master_size [[[lindex $index_macros 0] getMaster] getName]] index_length index_width
lassign [master_size [[[lindex $fragment_macros 0] getMaster] getName]] fragment_length fragment_width
set bands [expr {$core_width - 2 * $index_width - $fragment_width - 4 * $macro_halo}]
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $index_width}]
set fragment_x [snap [expr {$west_x + $index_width + 2 * $macro_halo + $bands * $west_band_share}] $site]
puts [format "macro columns: west band %.2f um, east band %.2f um" \
  [expr {$fragment_x - $west_x - $index_width - 2 * $macro_halo}] [expr {$east_x - $fragment_x - $fragment_width - 2 * $macro_halo}]]

proc place_pair {pair x length orientation} {
  global margin_y core_height macro_halo
  set middle [expr {$margin_y + $core_height / 2}]
  lassign $pair upper lower
  place_macro -macro_name [$upper getName] -location [list $x [expr {$middle + $macro_halo}]] -orientation $orientation -exact
  place_macro -macro_name [$lower getName] -location [list $x [expr {$middle - $macro_halo - $length}]] \
    -orientation $orientation -exact
}
place_pair [lrange $index_macros 0 1] $west_x $index_length R90
place_pair [lrange $index_macros 2 3] $east_x $index_length R270
place_pair $fragment_macros $fragment_x $fragment_length R270
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# read capture registers beside the data pins
foreach inst $macros {
  place_capture_registers $inst $macro_halo
}

# op pins north over the west band, result and status pins south
# The counters are kept at the result register, so their pins join the south edge.
set op_pins [ports_matching {op_*}]
set band_centre [expr {($west_x + $index_width + $fragment_x) / 2}]
set start [snap [expr {$band_centre - [llength $op_pins] * $pin_pitch / 2}] $site]
set next [place_pin_row $op_pins north $start $pin_pitch]
place_pin_row [ports_matching {clk rst_n scan_en scan_mode scan_in}] north $next $pin_pitch

set result_pins [ports_matching {res_* stat_* scan_out}]
set start [snap [expr {$margin_x + ($core_width - [llength $result_pins] * $pin_pitch) / 2}] $site]
place_pin_row $result_pins south $start $pin_pitch
