set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices [instances_of wcb_slice]
set queue_macros [instances_of RM_IHPSG13_2P_512x32*]
lassign [master_size wcb_slice] slice_width slice_height
lassign [master_size [[[lindex $queue_macros 0] getMaster] getName]] queue_length queue_depth
set row 3.78

# cell groups by their place on the die
proc group_area {patterns} {
  set area 0.0
  foreach pattern $patterns {
    set area [expr {$area + [swapped_cell_area $pattern]}]
  }
  return $area
}
set south_area [group_area $south_cells]
set column_area [group_area $column_cells]
set north_area [expr {[swapped_cell_area] - $south_area - $column_area}]

# centre column: queue macros turned on their side, pins towards the column logic
# Rows are cut half a channel to either side of every block, which clears the plain channels and
# keeps the queue macros' halo in the column.
set side_halo [expr {$slice_channel / 2}]
set column_width [snap [expr {3 * $side_halo + $queue_depth + $column_logic}] 0.48]
set row_width [expr {4 * $slice_width + 2 * $slice_channel + $column_width}]
set core_width [expr {ceil($row_width / 0.48) * 0.48}]
set band_height [expr {ceil(($slice_height + 2 * $slice_halo) / $row) * $row}]

# tracks across a strip
# Two slices stand west of the column, so a cut there crosses their edge pins twice over, and the north
# strip also carries the texture bus. Metal3 and Metal5 run east to west at 0.42 um, and 70% of their
# tracks are taken as usable, which gives 3.33 wires per micron of strip height.
proc slice_edge_pins {side} {
  set master [[ord::get_db] findMaster wcb_slice]
  set height [$master getHeight]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
      continue
    }
    set box [$mterm getBBox]
    if {($side eq "north" && [$box yMax] >= $height) || ($side eq "south" && [$box yMin] <= 0)} {
      incr count
    }
  }
  return $count
}
set wires_per_micron [expr {2 * 0.70 / 0.42}]
set texture_in [ports_matching {tex_in_valid tex_in_data*}]
set texture_out [ports_matching {tex_out_valid tex_out_data*}]
set north_wires [expr {[llength $texture_in] + 2 * [slice_edge_pins north]}]
set south_wires [expr {2 * [slice_edge_pins south]}]

# strip heights: cells at the utilization without credit from the column, the wires across them,
# for the north strip the texture pins, which stay clear of the slices' edges, and for the south strip
# a collector fence that leaves part of its slice's width to repair buffers
set texture_span [expr {[llength $texture_in] * $texture_pin_pitch}]
set north_height [expr {max(ceil($north_area / $utilization / $core_width / $row), ceil($north_wires / $wires_per_micron / $row),
  ceil(($texture_span + 2 * $row) / $row)) * $row}]
set largest_collector 0.0
foreach slice_index {0 1 2 3} {
  set largest_collector [expr {max($largest_collector, [swapped_cell_area *u_collector$slice_index.*])}]
}
set south_height [expr {max(ceil($south_area / $utilization / $core_width / $row), ceil($south_wires / $wires_per_micron / $row),
  ceil($largest_collector / $utilization / ($fence_share * $slice_width) / $row)) * $row}]
set core_height [expr {$south_height + $band_height + $north_height}]

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: north cells %.0f um2, %d wires, south cells %.0f um2, %d wires, column cells %.0f um2" \
  $north_area $north_wires $south_area $south_wires $column_area]
puts [format "outline: strips %.2f and %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.2f mm2, %.2f to 1)" \
  $north_height $south_height $core_width $core_height $die_width $die_height \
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
# The low word's macro goes north, next to the input register, because its write data passes the span checks.
set ordered {}
foreach macro $queue_macros {
  if {[string match $queue_north_macro [$macro getName]]} {
    set ordered [linsert $ordered 0 $macro]
  } else {
    lappend ordered $macro
  }
}
set column_x [expr {$margin_x + 2 * $slice_width + $slice_channel + $side_halo}]
set top [expr {$margin_y + $south_height + $band_height - $slice_halo}]
foreach macro $ordered {
  set top [expr {$top - $queue_length}]
  place_macro -macro_name [$macro getName] -location [list $column_x $top] -orientation R90 -exact
  $macro setPlacementStatus FIRM
  set top [expr {$top - 2 * $slice_halo}]
}
set stack_bottom [expr {$top + $slice_halo}]

cut_rows -halo_width_x $side_halo -halo_width_y $slice_halo

# read capture registers beside the queue macros
foreach macro $queue_macros {
  place_capture_registers $macro $side_halo
}

# fences
# The column has no fence, because repair buffers join no group and would be pushed out of it.
# Each fence is drawn round its cells at the utilization, so the strip outside keeps the same density and
# repair buffers, which join no group, still find room.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "fence %s: %d cells in %.1f x %.1f um" $name $members [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# a strip's fence of the width that holds its cells, centred on a point and kept within limits
proc strip_fence {name patterns centre low high bottom top} {
  set width [expr {[group_area $patterns] / $::utilization / ($top - $bottom)}]
  set x0 [expr {max($low, $centre - $width / 2)}]
  set x1 [expr {min($high, $x0 + $width)}]
  set x0 [expr {max($low, $x1 - $width)}]
  fence $name [list $x0 $bottom $x1 $top] $patterns
}

set north_bottom [expr {$margin_y + $south_height + $band_height}]
set north_top [expr {$margin_y + $core_height}]
set south_bottom $margin_y
set south_top [expr {$margin_y + $south_height}]
set core_right [expr {$margin_x + $core_width}]

# texture edge registers at their own edges
strip_fence texture_west [list $texture_west_cells] $margin_x $margin_x $core_right $north_bottom $north_top
strip_fence texture_east [list $texture_east_cells] $core_right $margin_x $core_right $north_bottom $north_top
set west_end [microns [[lindex [[$block findRegion texture_west] getBoundaries] 0] xMax]]
set east_end [microns [[lindex [[$block findRegion texture_east] getBoundaries] 0] xMin]]

# feeders above their slices' op pins, collectors below their result pins
proc slice_pin_centre {slice pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$slice getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

foreach slice $slices index {0 1 2 3} {
  set box [$slice getBBox]
  set low [expr {max($west_end, [microns [$box xMin]])}]
  set high [expr {min($east_end, [microns [$box xMax]])}]
  set op_x [slice_pin_centre $slice op_*]
  strip_fence feeder$index [list "*u_feeder$index.*"] $op_x $low $high $north_bottom $north_top
  set result_x [slice_pin_centre $slice res_*]
  strip_fence collector$index [list "*u_collector$index.*"] $result_x [microns [$box xMin]] [microns [$box xMax]] \
    $south_bottom $south_top
}

# north edge: span west of the column centre, bus interface east of it
set centre [expr {$margin_x + 2 * $slice_width + $slice_channel + $column_width / 2}]
set west_pins [ports_matching {scan_* clk rst_n span_*}]
set start [snap [expr {$centre - [llength $west_pins] * $pin_pitch - $pin_pitch}] 0.48]
place_pin_row $west_pins north $start $pin_pitch
place_pin_row [ports_matching {hclk hresetn ahb_*}] north [snap [expr {$centre + $pin_pitch}] 0.48] $pin_pitch

# coverage south at the centre
set coverage_pins [ports_matching {cov_*}]
place_pin_row $coverage_pins south [snap [expr {$centre - [llength $coverage_pins] * $pin_pitch / 2}] 0.48] $pin_pitch

# texture return in the north strip, the same order and heights on both edges
# Pins alternate between Metal3 and Metal5 at one track each, so the bus fits the strip beside the slices'
# bodies, where the slice abstract blocks every layer up to TopMetal1.
set start [expr {$north_bottom + floor(($north_top - $north_bottom - $texture_span) / 2 / 0.42) * 0.42}]
foreach input $texture_in output $texture_out index [lsearch -all $texture_in *] {
  set layer [lindex $texture_pin_layers [expr {$index % 2}]]
  set y [expr {$start + $index * $texture_pin_pitch}]
  place_pin -pin_name $input -layer $layer -location [list 0 $y] -pin_size {1.20 0.28} -force_to_die_boundary
  place_pin -pin_name $output -layer $layer -location [list $die_width $y] -pin_size {1.20 0.28} -force_to_die_boundary
}
