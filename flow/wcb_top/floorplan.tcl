set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices [instances_of wcb_slice]
set queue_macros [instances_of RM_IHPSG13_2P_512x32*]
lassign [master_size wcb_slice] slice_width slice_height
lassign [master_size [[[lindex $queue_macros 0] getMaster] getName]] queue_length queue_depth
set row 3.78
set site 0.48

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
set edge_area [group_area $edge_cells]
set north_area [expr {[swapped_cell_area] - $south_area - $column_area - $edge_area}]

# flops by name, without escapes or the synthesis suffix
set flops [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set flops $name $inst
  }
}

# queue flops of a unit, entries in order, bit 0 first
proc queue_entries {unit} {
  set entries {}
  for {set entry 0} {[dict exists $::flops "$unit.gen_entry\[$entry\].value\[0\]"]} {incr entry} {
    lappend entries $entry
  }
  return $entries
}

proc queue_bits {unit} {
  set bits {}
  for {set bit 0} {[dict exists $::flops "$unit.head_data\[$bit\]"]} {incr bit} {
    lappend bits $bit
  }
  return $bits
}

# bit columns of the collectors and feeders
# Each bit of a queue keeps its entries, its head, its input or skid register and, in the collectors, its two
# coverage stages in one column, so the data wires of the queue run along the column and only the write data
# and the head fan out across the strip. Two bits share a column, so a column is as tall as twice the flops of one bit.
set collector_bits [queue_bits u_collector0]
set collector_rows [expr {2 * ([llength [queue_entries u_collector0]] + 4)}]
set feeder_bits [queue_bits u_feeder0]
set feeder_rows [expr {2 * ([llength [queue_entries u_feeder0]] + 2)}]

# centre column: queue macros turned on their side, pins towards the column logic
# The column holds the macros, the logic beside them and two lanes without rows, beside slice 1 and between
# the logic and slice 2, for the queue's buses and the bus interface's read path, which run up and down the
# column on Metal2, Metal4 and TopMetal1.
set column_width [snap [expr {$column_gap + $queue_depth + $queue_halo + $column_logic + $column_lane + $block_gap}] $site]
set row_width [expr {$west_edge_width + $east_edge_width + 2 * $block_gap + 4 * $slice_width + 2 * $slice_channel + $column_width}]
set core_width [expr {ceil($row_width / $site) * $site}]
set band_height [expr {ceil($slice_height / $row) * $row}]

# tracks across a strip
# Two slices stand west of the column, so a cut there crosses their edge pins twice over. Result wires stay
# in the bit columns below their own slice, and the texture bus runs over the slices on TopMetal2. Wires that
# cross a strip get only part of the tracks that routing leaves on its horizontal layers, because the strip's
# own cells take the rest.
proc slice_edge_pins {side {local {}}} {
  set master [[ord::get_db] findMaster wcb_slice]
  set height [$master getHeight]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk" || [string match $local [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {($side eq "north" && [$box yMax] >= $height) || ($side eq "south" && [$box yMin] <= 0)} {
      incr count
    }
  }
  return $count
}
set wires_per_micron 0.0
foreach {layer pitch share} $strip_layers {
  set wires_per_micron [expr {$wires_per_micron + $share / $pitch * $through_share}]
}
set texture_in [ports_matching {tex_in_valid tex_in_data*}]
set texture_out [ports_matching {tex_out_valid tex_out_data*}]
set north_wires [expr {2 * [slice_edge_pins north]}]
set south_wires [expr {2 * [slice_edge_pins south res_*]}]

# strip heights: cells at the utilization without credit from the column, the wires across them, and the
# bit columns with rows to spare for their control and repair
# The row that touches the slices is cut, so the cells and the bit columns need one row more, while its tracks
# still serve the wires.
set cut_rows [expr {int(ceil($slice_halo / $row))}]
set north_height [expr {max(ceil($north_area / $utilization / $core_width / $row) + $cut_rows,
  ceil($north_wires / $wires_per_micron / $row), $feeder_rows + $spare_rows + $cut_rows) * $row}]
set south_height [expr {max(ceil($south_area / $utilization / $core_width / $row) + $cut_rows,
  ceil($south_wires / $wires_per_micron / $row), $collector_rows + $spare_rows + $cut_rows) * $row}]
set core_height [expr {$south_height + $band_height + $north_height}]

lassign $core_margin margin_x margin_y margin_north
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $margin_north}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: north cells %.0f um2, %d wires, south cells %.0f um2, %d wires, column cells %.0f um2, edge cells %.0f um2" \
  $north_area $north_wires $south_area $south_wires $column_area $edge_area]
puts [format "outline: strips %.2f and %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.2f mm2, %.2f to 1)" \
  $north_height $south_height $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
source $flow_dir/lib/tracks.tcl

# slices in one row, west to east, between the edge columns
set slice_y [expr {$margin_y + $south_height + ($band_height - $slice_height) / 2}]
set x [expr {$margin_x + $west_edge_width + $block_gap}]
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr {$x + $slice_width + ($index == 1 ? $column_width : $slice_channel)}]
}

# queue macros stacked at the north end of the column
# The low word's macro goes north, next to the input register, because its write data passes the span checks.
# The stack stands a few rows below the north strip, where the queue's buses turn from the column into the
# strip and the span and bus interface logic needs room.
set ordered {}
foreach macro $queue_macros {
  if {[string match $queue_north_macro [$macro getName]]} {
    set ordered [linsert $ordered 0 $macro]
  } else {
    lappend ordered $macro
  }
}
set slice1_right [expr {$margin_x + $west_edge_width + $block_gap + 2 * $slice_width + $slice_channel}]
set column_x [expr {$slice1_right + $column_gap}]
set top [expr {$margin_y + $south_height + $band_height - $slice_halo - $queue_gap}]
foreach macro $ordered {
  set top [expr {$top - $queue_length}]
  place_macro -macro_name [$macro getName] -location [list $column_x $top] -orientation R90 -exact
  $macro setPlacementStatus FIRM
  set top [expr {$top - 2 * $queue_halo}]
}

cut_rows -halo_width_x $block_gap -halo_width_y $slice_halo

# a span of every row between two heights taken out, for wires alone
proc cut_row_span {left right low high} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach cut [$block getRows] {
    set box [$cut getBBox]
    if {[microns [$box xMax]] <= $left || [microns [$box xMin]] >= $right
        || [microns [$box yMin]] < $low || [microns [$box yMin]] >= $high} {
      continue
    }
    set name [$cut getName]
    set site [$cut getSite]
    set orient [$cut getOrient]
    set step [$cut getSpacing]
    set west_sites [expr {max(0, int((round($left * $units) - [$box xMin]) / $step))}]
    set east_x [expr {[$box xMin] + int(ceil((round($right * $units) - [$box xMin]) / double($step))) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $cut
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}

set north_bottom [expr {$margin_y + $south_height + $band_height}]
set north_top [expr {$margin_y + $core_height}]
set south_bottom $margin_y
set south_top [expr {$margin_y + $south_height}]

# the queue macros' halo, and the column's lane
foreach macro $queue_macros {
  set box [$macro getBBox]
  cut_row_span [microns [$box xMin]] [expr {[microns [$box xMax]] + $queue_halo}] \
    [expr {[microns [$box yMin]] - $queue_halo}] [expr {[microns [$box yMax]] + $queue_halo}]
}
set lane_right [expr {$slice1_right + $column_width - $block_gap}]
cut_row_span $slice1_right $column_x $south_top $north_bottom
cut_row_span [expr {$lane_right - $column_lane}] $lane_right $south_top $north_bottom

# read capture registers beside the queue macros
foreach macro $queue_macros {
  place_capture_registers $macro $queue_halo
}

# north edge: span west of the column centre, bus interface east of it
set centre [expr {$slice1_right + $column_width / 2}]
set west_pins [ports_matching {scan_* clk rst_n span_*}]
set start [snap [expr {$centre - [llength $west_pins] * $pin_pitch - $pin_pitch}] $site]
place_pin_row $west_pins north $start $pin_pitch
place_pin_row [ports_matching {hclk hresetn ahb_*}] north [snap [expr {$centre + $pin_pitch}] $site] $pin_pitch

# one register at a place on a row
proc place_at {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set row [row_at $x $y]
  if {$row eq ""} {
    error "no row for [$inst getName] at $x $y"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# the register that a port feeds or that drives it
proc port_flop {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[dict exists $::scan_twin [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no register at port $port"
}

# texture stations at both die edges
# Each bit has a TopMetal2 pin on the west and on the east edge at the same height, on a track clear of the
# straps, and its two registers stand in the edge columns beside the pins. The wire between them runs straight
# over the slices on TopMetal2, the one layer that the slices leave free. A driver beside the west register takes
# the wire, which repair must neither buffer nor reroute.
# The power grid puts the first strap's centre at the offset above the core's south edge.
set strap_centres {}
for {set y [expr {$margin_y + $strap_offset}]} {$y < $die_height} {set y [expr {$y + $strap_pitch}]} {
  lappend strap_centres $y [expr {$y + $strap_width + $strap_spacing}]
}
# The router takes a track that lies exactly at the spacing from a strap as blocked, so a track must clear it.
set clearance [expr {$strap_width / 2 + 2.0 + [lindex $texture_pin_size 1] / 2 + 0.5}]
set free_tracks {}
for {set y 2.0} {$y < $die_height} {set y [expr {$y + 4.0}]} {
  if {$y < $north_bottom - $slice_halo - 2 * $row && $y > $south_top + $slice_halo + 2 * $row} {
    set clear 1
    foreach centre_y $strap_centres {
      if {abs($y - $centre_y) < $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free_tracks $y
    }
  }
}
# one track for each routing cell, the one nearest its middle
# The global router counts tracks by routing cell, 15 Metal2 pitches high, and one that holds two texture
# wires sends one of them round through a strip. So no cell gets two, and each wire runs in the middle of its
# cell, where the registers' pins in the same row fall too.
set routing_cell [expr {15 * 0.48}]
set nearest [dict create]
foreach y $free_tracks {
  set cell [expr {int(floor($y / $routing_cell))}]
  set offset [expr {abs($y - ($cell + 0.5) * $routing_cell)}]
  if {![dict exists $nearest $cell] || $offset < [lindex [dict get $nearest $cell] 1]} {
    dict set nearest $cell [list $y $offset]
  }
}
set free_tracks {}
foreach cell [lsort -integer [dict keys $nearest]] {
  lappend free_tracks [lindex [dict get $nearest $cell] 0]
}
set texture_count [llength $texture_in]
if {[llength $free_tracks] < $texture_count} {
  error "texture bus: [llength $free_tracks] free TopMetal2 tracks over the band for $texture_count bits"
}
set texture_y {}
for {set index 0} {$index < $texture_count} {incr index} {
  lappend texture_y [lindex $free_tracks [expr {int(($index + 0.5) * [llength $free_tracks] / double($texture_count))}]]
}
foreach input $texture_in output $texture_out y $texture_y {
  place_pin -pin_name $input -layer $texture_pin_layer -location [list 0 $y] -pin_size $texture_pin_size -force_to_die_boundary
  place_pin -pin_name $output -layer $texture_pin_layer -location [list $die_width $y] -pin_size $texture_pin_size -force_to_die_boundary
}

# a free row of the edge columns near a height, nearest first
set used_rows {}
proc free_row {y} {
  set base [expr {$::margin_y + floor(($y - $::margin_y) / $::row) * $::row}]
  foreach step {0 1 -1 2 -2 3 -3} {
    set row_y [format %.2f [expr {$base + $step * $::row}]]
    if {![dict exists $::used_rows $row_y]} {
      dict set ::used_rows $row_y 1
      return $row_y
    }
  }
  error "texture bus: no free edge row near $y"
}

# drivers and east registers in the rows of their tracks first, then the west registers beside them
set driver_master [[ord::get_db] findMaster $texture_driver]
set track_rows {}
foreach input $texture_in output $texture_out y $texture_y {
  set row_y [free_row $y]
  lappend track_rows $row_y
  set west [port_flop $input]
  set east [port_flop $output]
  lassign [master_size [dict get $scan_twin [[$east getMaster] getName]]] east_width
  place_at $east [expr {$margin_x + $core_width - $east_width}] $row_y

  # driver of the wire across
  set across [[$west findITerm Q] getNet]
  set local [odb::dbNet_create $block "[$across getName]_local"]
  set driver [odb::dbInst_create $block $driver_master "[$west getName]_driver"]
  [$west findITerm Q] disconnect
  [$west findITerm Q] connect $local
  [$driver findITerm A] connect $local
  [$driver findITerm X] connect $across
  place_at $driver $margin_x $row_y
  $driver setDoNotTouch 1
  $across setDoNotTouch 1
}
foreach input $texture_in row_y $track_rows {
  place_at [port_flop $input] $margin_x [free_row $row_y]
}

# x of the slice pin that a flop's output reaches, through buffers
proc reached_pin_x {inst slice} {
  set net [[$inst findITerm Q] getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $slice} {
        set box [$iterm getBBox]
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      if {[$iterm isInputSignal] && [llength [[$iterm getInst] getITerms]] <= 4} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  error "bit columns: [$inst getName] reaches no pin of [$slice getName]"
}

proc slice_pin_x {slice pin} {
  set box [[$slice findITerm $pin] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# flops of a column, one a row from the bottom row upwards
proc stack_column {insts x y} {
  foreach inst $insts {
    place_at $inst $x $y
    set y [expr {$y + $::row}]
  }
}

# columns of bit pairs from a west edge at a pitch, flops of a pair alternating up the column, so both
# heads sit next to the slice
proc place_bit_columns {columns x0 pitch y0} {
  set column 0
  foreach {first second} $columns {
    set stack {}
    foreach one $first other $second {
      lappend stack [dict get $::flops $one] [dict get $::flops $other]
    }
    stack_column $stack [expr {$x0 + $column * $pitch}] $y0
    incr column
  }
}

# bits in the order of the slice pins that they serve
proc by_pin {pin_x bits} {
  return [lsort -command [list apply {{pin_x a b} {
    expr {[dict get $pin_x $a] < [dict get $pin_x $b] ? -1 : 1}
  }} $pin_x] $bits]
}

proc columns_start {centre count pitch low high} {
  set width [expr {$count * $pitch}]
  set x0 [expr {max($low, min($high - $width, $centre - $width / 2))}]
  return [expr {$::margin_x + floor(($x0 - $::margin_x) / $::site) * $::site}]
}

# collectors below their slices' result pins, coverage stages below them
# Slice s fills bits 64s to 64s + 63 of the beat, so the coverage register and skid register of those bits
# stand in the columns of collector s, with the coverage pins right under them.
set column_pitch [expr {floor($slice_width / ([llength $collector_bits] / 2) / $site) * $site}]
set coverage_x {}
foreach slice $slices index {0 1 2 3} {
  set unit u_collector$index
  set pin_x [dict create]
  foreach bit $collector_bits {
    dict set pin_x $bit [slice_pin_x $slice "res_data\[$bit\]"]
  }
  set box [$slice getBBox]
  set count [expr {[llength $collector_bits] / 2}]
  set x0 [columns_start [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $count $column_pitch \
    [microns [$box xMin]] [microns [$box xMax]]]
  set columns {}
  set pin_order [by_pin $pin_x $collector_bits]
  foreach bit $pin_order position [lsearch -all $pin_order *] {
    set beat [expr {[llength $collector_bits] * $index + $bit}]
    set names [list "u_cov_merge.cov_data\[$beat\]" "u_cov_merge.skid_data\[$beat\]" "$unit.head_data\[$bit\]"]
    foreach entry [queue_entries $unit] {
      lappend names "$unit.gen_entry\[$entry\].value\[$bit\]"
    }
    lappend names "$unit.input_data\[$bit\]"
    lappend columns $names
    dict set coverage_x $beat [expr {$x0 + ($position / 2) * $column_pitch + (2 + 2 * ($position % 2)) * $pin_pitch}]
  }
  place_bit_columns $columns $x0 $column_pitch $south_bottom
}

# feeders above their slices' op pins, heads next to the pins
foreach slice $slices index {0 1 2 3} {
  set unit u_feeder$index
  set pin_x [dict create]
  foreach bit $feeder_bits {
    dict set pin_x $bit [reached_pin_x [dict get $flops "$unit.head_data\[$bit\]"] $slice]
  }
  set columns {}
  foreach bit [by_pin $pin_x $feeder_bits] {
    set names [list "$unit.head_data\[$bit\]" "$unit.skid_data\[$bit\]"]
    foreach entry [queue_entries $unit] {
      lappend names "$unit.gen_entry\[$entry\].value\[$bit\]"
    }
    lappend columns $names
  }
  set box [$slice getBBox]
  set op_centre [expr {[tcl::mathop::+ {*}[dict values $pin_x]] / [dict size $pin_x]}]
  set count [expr {[llength $columns] / 2}]
  set x0 [columns_start $op_centre $count $column_pitch [microns [$box xMin]] [microns [$box xMax]]]
  place_bit_columns $columns $x0 $column_pitch [expr {$north_bottom + ceil($slice_halo / $row) * $row}]
}

# coverage south: data under its bit columns, handshake at the centre
foreach pin [ports_matching {cov_data*}] {
  regexp {\[(\d+)\]} $pin -> bit
  place_pin -pin_name $pin -layer [dict get $pin_layers south] -location [list [snap [dict get $coverage_x $bit] $site] 0] \
    -pin_size [dict get $pin_sizes south] -force_to_die_boundary
}
place_pin_row [ports_matching {cov_valid cov_ready}] south [snap $centre $site] $pin_pitch
