# nets that cross the top's cuts, by bus, against the tracks that the layers leave there, on a placed layout
set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source [file join $flow_dir lib geometry.tcl]

if {[info exists ::env(LAYOUT_DEF)]} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "the layout holds no design"
}
puts "layout | [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : $::env(LAYOUT_DB)}]"
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# routing layers and the routing stage's adjustments
# The adjustments are taken from the flow's own procedure, run with a recorder in place of the router's command,
# so that the budget follows any change to them.
set settings [interp create]
$settings eval [list source [file join $flow_dir wcb_top setup.tcl]]
set adjustment_ranges {}
proc record_adjustment {layers value} {
  lappend ::adjustment_ranges $layers $value
}
$settings alias set_global_routing_layer_adjustment record_adjustment
set channel [open [file join $flow_dir lib kit.tcl]]
set kit_text [read $channel]
close $channel
set start [string first "proc adjust_routing_layers " $kit_text]
if {$start < 0} {
  error "flow/lib/kit.tcl holds no adjust_routing_layers procedure"
}
set definition ""
foreach line [split [string range $kit_text $start end] \n] {
  append definition $line \n
  if {[info complete $definition]} {
    break
  }
}
$settings eval $definition
$settings eval adjust_routing_layers
set signal_layers [$settings eval {set signal_layers}]
set block_master [$settings eval {lindex $hard_blocks 0}]
interp delete $settings
if {$adjustment_ranges eq ""} {
  error "adjust_routing_layers sets no layer adjustment"
}
set queue_master RM_IHPSG13_2P_512x32*

proc routing_layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "unknown routing layer $name"
  }
  return $layer
}

proc layer_range {range} {
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set low [[routing_layer $first] getRoutingLevel]
  set high [[routing_layer $last] getRoutingLevel]
  if {$high < $low} {
    error "layer range $range runs downwards"
  }
  set names {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      lappend names [$layer getName]
    }
  }
  return $names
}

set layers [layer_range $signal_layers]
set adjustment {}
foreach layer $layers {
  dict set adjustment $layer 0.0
}
foreach {range value} $adjustment_ranges {
  foreach layer [layer_range $range] {
    dict set adjustment $layer $value
  }
}

# tracks of each layer, and the wire pitch that width and spacing allow on them
set track_grid {}
foreach layer $layers {
  set technology_layer [routing_layer $layer]
  set grid [$block findTrackGrid $technology_layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer"
  }
  set direction [$technology_layer getDirection]
  set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  if {[llength $coordinates] < 2} {
    error "the track grid on $layer has fewer than two tracks"
  }
  dict set track_grid $layer [lsort -integer $coordinates]
  set grid_pitch [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
  set wire_pitch [expr {[$technology_layer getWidth] + [$technology_layer getSpacing]}]
  puts [format "layer | %s | %s | track pitch %.2f um | wire pitch %.2f um | adjustment %.2f" $layer \
    [string tolower $direction] [microns $grid_pitch] [microns [expr {max($grid_pitch, $wire_pitch)}]] \
    [dict get $adjustment $layer]]
}

# slices, queue macros, strips and the gaps between the slices
set slices [instances_of $block_master]
if {$slices eq ""} {
  error "no instance of $block_master in the layout"
}
set queue_macros [instances_of $queue_master]
if {$queue_macros eq ""} {
  error "no queue macro ($queue_master) in the layout"
}
set slice_boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend slice_boxes [list [$slice getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slice_boxes [lsort -integer -index 1 $slice_boxes]
set band_low [lindex $slice_boxes 0 2]
set band_high [lindex $slice_boxes 0 4]
foreach box $slice_boxes {
  if {[lindex $box 2] != $band_low || [lindex $box 4] != $band_high} {
    error "[lindex $box 0] does not stand in one row with [lindex $slice_boxes 0 0]"
  }
}

set north_top ""
set south_bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_high && ($north_top eq "" || [$box yMax] > $north_top)} {
    set north_top [$box yMax]
  }
  if {[$box yMax] <= $band_low && ($south_bottom eq "" || [$box yMin] < $south_bottom)} {
    set south_bottom [$box yMin]
  }
}
if {$north_top eq "" || $south_bottom eq ""} {
  error "no rows north or south of the slices, so the layout has no strips"
}

# lanes of the band, west to east: the edge columns and the gaps between the slices
# Abutted slices leave no gap, so their shared edge is neither a lane nor a channel.
set core [$block getCoreArea]
set lanes {}
if {[lindex $slice_boxes 0 1] > [$core xMin]} {
  lappend lanes [list [$core xMin] [lindex $slice_boxes 0 1] edge "west edge column"]
}
set abutted {}
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west [lindex $slice_boxes $index-1]
  set east [lindex $slice_boxes $index]
  if {[lindex $east 1] > [lindex $west 3]} {
    lappend lanes [list [lindex $west 3] [lindex $east 1] channel "channel between [lindex $west 0] and [lindex $east 0]"]
  } else {
    lappend abutted "[lindex $west 0] and [lindex $east 0]"
  }
}
if {[lindex $slice_boxes end 3] < [$core xMax]} {
  lappend lanes [list [lindex $slice_boxes end 3] [$core xMax] edge "east edge column"]
}
puts "abutted | [expr {$abutted eq "" ? "none" : [join $abutted ", "]}]"
set column ""
set queue_boxes {}
foreach macro $queue_macros {
  set box [$macro getBBox]
  lappend queue_boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    lassign [lindex $lanes $index] west east kind
    if {$kind eq "channel" && $middle > $west && $middle < $east} {
      if {$column ne "" && $column != $index} {
        error "the queue macros stand in more than one gap between the slices"
      }
      set column $index
    }
  }
}
if {$column eq ""} {
  error "no gap between the slices holds the queue macros"
}
lset lanes $column 2 column
lset lanes $column 3 column
set queue_boxes [lsort -integer -decreasing -index 2 $queue_boxes]

# obstructions on the routing layers: macro and slice abstracts with their pins, and the supply's special wires
set obstacles {}
proc add_obstacle {layer x0 y0 x1 y1} {
  if {[dict exists $::adjustment $layer]} {
    lappend ::obstacles [list $layer $x0 $y0 $x1 $y1]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    add_obstacle [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
set straps 0
set wide_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL"} {
            add_obstacle [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      add_obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {$layer eq "TopMetal2"} {
        incr straps
        if {min([$box dx], [$box dy]) > 5 * $units} {
          incr wide_straps
        }
      }
    }
  }
}
if {$straps == 0} {
  error "the supply nets have no TopMetal2 straps"
}
puts "straps | TopMetal2 | $straps | wider than 5 um (rule TM2.bR) | $wide_straps"

# cut windows
# A wire that crosses a strip passes the via stacks under every supply strap, so a vertical cut is taken as a window
# as wide as the pitch of the vertical straps, and a horizontal cut as a window of two rows, which holds a rail of
# each supply. A track counts only where nothing in its window blocks it.
set strap_centres {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getDirection] eq "VERTICAL"} {
        lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set distances {}
set strap_centres [lsort -integer -unique $strap_centres]
for {set index 1} {$index < [llength $strap_centres]} {incr index} {
  dict incr distances [expr {[lindex $strap_centres $index] - [lindex $strap_centres $index-1]}]
}
if {[dict size $distances] == 0} {
  error "the power net has no vertical straps"
}
set strap_pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $distances] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window [dict create x [expr {$strap_pitch / 2}] y $row_height]
puts [format "window | vertical cuts %.2f um | horizontal cuts %.2f um" [microns $strap_pitch] [microns [expr {2 * $row_height}]]]

# routing cells of the global router, 15 Metal2 pitches square from the die's origin
set metal2_tracks [dict get $track_grid Metal2]
set routing_cell [expr {15 * ([lindex $metal2_tracks 1] - [lindex $metal2_tracks 0])}]

# free tracks across a cut on one layer, and the routing cells that hold them
# A track is lost where its wire would come closer than the layer's spacing to an obstruction in the window,
# and also where it lies exactly at the spacing, because the router takes such a track as blocked. The
# kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um that runs for more than 50 um. Where the
# track pitch is finer than width plus spacing (TopMetal1), only tracks that far apart are counted.
proc free_tracks {layer axis position from to} {
  set technology_layer [routing_layer $layer]
  set width [$technology_layer getWidth]
  set spacing [$technology_layer getSpacing]
  set low_edge [expr {$position - [dict get $::window $axis]}]
  set high_edge [expr {$position + [dict get $::window $axis]}]
  set blocked {}
  foreach obstacle $::obstacles {
    lassign $obstacle obstacle_layer x0 y0 x1 y1
    if {$obstacle_layer ne $layer} {
      continue
    }
    if {$axis eq "x"} {
      if {$x0 > $high_edge || $x1 < $low_edge} {
        continue
      }
      set low $y0
      set high $y1
      set run [expr {$x1 - $x0}]
    } else {
      if {$y0 > $high_edge || $y1 < $low_edge} {
        continue
      }
      set low $x0
      set high $x1
      set run [expr {$y1 - $y0}]
    }
    set space $spacing
    if {$layer eq "TopMetal2" && $high - $low > 5 * $::units && $run > 50 * $::units} {
      set space [expr {max($space, 5 * $::units)}]
    }
    lappend blocked [list [expr {$low - $space - $width / 2.0}] [expr {$high + $space + $width / 2.0}]]
  }
  set blocked [lsort -real -index 0 $blocked]
  set pitch [expr {$width + $spacing}]
  set all 0
  set free 0
  set last_all ""
  set last_free ""
  set cells {}
  set index 0
  foreach track [dict get $::track_grid $layer] {
    if {$track < $from || $track > $to} {
      continue
    }
    if {$last_all eq "" || $track - $last_all >= $pitch} {
      incr all
      set last_all $track
    }
    while {$index < [llength $blocked] && [lindex $blocked $index 1] < $track} {
      incr index
    }
    set open 1
    for {set other $index} {$other < [llength $blocked] && [lindex $blocked $other 0] <= $track} {incr other} {
      if {[lindex $blocked $other 1] >= $track} {
        set open 0
        break
      }
    }
    if {$open && ($last_free eq "" || $track - $last_free >= $pitch)} {
      incr free
      set last_free $track
      dict set cells [expr {$track / $::routing_cell}] 1
    }
  }
  return [list $all $free [expr {int($free * (1.0 - [dict get $::adjustment $layer]))}] [dict size $cells]]
}

# buses
# A net takes the bus of the units and ports that it reaches through buffers and inverters. A net between
# unnamed gates takes that of the nearest named unit behind them.
set bus_order {clock scan reset texture feeder ahb results span ops other}
set bus_label {
  clock "clock"
  scan "scan"
  reset "reset"
  texture "texture"
  feeder "ops, feeders to slices"
  ahb "AHB registers and counters"
  results "results and coverage"
  span "span queue"
  ops "ops, distributor to feeders"
  other "other"
}
set unit_buses {
  u_tex_pipe* texture
  u_ahb_regs* ahb
  u_snapshot_cdc* ahb
  u_clear_cdc* ahb
  u_collector* results
  u_cov_merge* results
  u_span_queue* span
  u_distributor* ops
  u_feeder* ops
  *reset_sync* reset
}
set port_buses {
  tex_* texture
  span_* span
  cov_* results
  ahb_* ahb
  scan_* scan
  clk clock
  hclk clock
  rst_n reset
  hresetn reset
}
set slice_pin_buses {
  op_* feeder
  res_* results
  stat_* ahb
  scan_* scan
  clk clock
  rst_n reset
}

proc match_bus {name table} {
  foreach {pattern bus} $table {
    if {[string match $pattern $name]} {
      return $bus
    }
  }
  return ""
}

# buffers and inverters: one signal input and one signal output
set repeater_masters {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set ::repeater_masters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $::repeater_masters $name]
}

# nets joined through repeaters
array set parent {}
proc root {id} {
  while {$::parent($id) != $id} {
    set ::parent($id) $::parent($::parent($id))
    set id $::parent($id)
  }
  return $id
}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set parent([$net getId]) [$net getId]
  lappend signal_nets $net
}
foreach inst [$block getInsts] {
  if {![is_repeater [$inst getMaster]]} {
    continue
  }
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists parent([$net getId])]} {
      lappend joined [root [$net getId]]
    }
  }
  if {[llength $joined] == 2} {
    set parent([lindex $joined 0]) [lindex $joined 1]
  }
}

# endpoints of each joined group: what its sinks are, and the units it touches
array set sinks {}
array set units_of {}
array set unnamed_of {}
foreach net $signal_nets {
  set group [root [$net getId]]
  lappend sinks($group)
  lappend units_of($group)
  lappend unnamed_of($group)
  foreach bterm [$net getBTerms] {
    set bus [match_bus [$bterm getName] $port_buses]
    if {$bus ne ""} {
      lappend units_of($group) $bus
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks($group) [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks($group) [list [expr {[$master isBlock] ? "block" : "cell"}] [$mterm getName] [$mterm getSigType]]
    }
    # a register's scan inputs join a chain, not its unit's bus
    if {![$master isBlock] && [$mterm getName] in {SCD SCE}} {
      continue
    }
    if {[string match $::block_master [$master getName]]} {
      set bus [match_bus [$mterm getName] $slice_pin_buses]
    } elseif {[string match $::queue_master [$master getName]]} {
      set bus span
    } else {
      set bus [match_bus [$inst getName] $unit_buses]
    }
    if {$bus ne ""} {
      lappend units_of($group) $bus
    } else {
      lappend unnamed_of($group) $inst
    }
  }
}

proc sinks_all {group allowed} {
  if {$::sinks($group) eq ""} {
    return 0
  }
  foreach sink $::sinks($group) {
    if {[lsearch -exact $allowed [lrange $sink 0 1]] < 0} {
      return 0
    }
  }
  return 1
}

proc first_bus {buses} {
  foreach bus $::bus_order {
    if {$bus in $buses} {
      return $bus
    }
  }
  return other
}

array set group_bus {}
proc bus_of_group {group} {
  if {[info exists ::group_bus($group)]} {
    return $::group_bus($group)
  }
  set direct $::units_of($group)
  foreach sink $::sinks($group) {
    if {[lindex $sink 2] eq "CLOCK"} {
      lappend direct clock
    }
  }
  if {[sinks_all $group {{cell SCD} {cell SCE} {block scan_in} {block scan_en} {block scan_mode}}]} {
    lappend direct scan
  }
  if {[sinks_all $group {{cell RESET_B} {block rst_n}}]} {
    lappend direct reset
  }
  set found [lsort -unique $direct]
  set seen [list $group]
  set frontier [list $group]
  for {set depth 0} {$found eq "" && $depth < 4} {incr depth} {
    set next {}
    foreach member $frontier {
      foreach inst $::unnamed_of($member) {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![info exists ::parent([$net getId])]} {
            continue
          }
          set other [root [$net getId]]
          if {$other in $seen} {
            continue
          }
          lappend seen $other
          lappend next $other
          lappend found {*}[lsearch -all -inline -not -exact $::units_of($other) reset]
        }
      }
    }
    set frontier $next
  }
  set ::group_bus($group) [first_bus $found]
  return $::group_bus($group)
}

# sinks that serve scan alone: scan data and enable pins, scan ports, and repeaters that drive only such sinks
array set scan_only {}
proc scan_only_net {net} {
  set id [$net getId]
  if {[info exists ::scan_only($id)]} {
    return $::scan_only($id)
  }
  set ::scan_only($id) 0
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      if {![string match scan_* [$bterm getName]]} {
        return 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr sinks
    if {![scan_only_pin $iterm]} {
      return 0
    }
  }
  set ::scan_only($id) [expr {$sinks > 0}]
  return $::scan_only($id)
}

proc scan_only_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match scan_* $name]
  }
  if {$name in {SCD SCE}} {
    return 1
  }
  if {![is_repeater $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      return [scan_only_net [$output getNet]]
    }
  }
  return 0
}

# A wire whose pins beyond a cut, away from its driver, all serve scan alone crosses the cut for scan, whatever
# bus the rest of its net serves. Stitching by location takes the chains between the column and the edge
# columns, and those hops would otherwise count with the units at their ends.
proc crossing_bus {net axis position} {
  set driver_side ""
  set far_scan 1
  set far {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set coordinate [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    set side [expr {$coordinate < 2 * $position}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
    } else {
      lappend far $side [string match scan_* [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set coordinate [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    set side [expr {$coordinate < 2 * $position}]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_side $side
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend far $side [scan_only_pin $iterm]
    }
  }
  set beyond 0
  foreach {side scan} $far {
    if {$side ne $driver_side} {
      incr beyond
      if {!$scan} {
        set far_scan 0
      }
    }
  }
  if {$driver_side ne "" && $beyond > 0 && $far_scan} {
    return scan
  }
  return [bus_of_group [root [$net getId]]]
}

# where each pin stands: north strip, south strip or a lane of the band
proc place_of {x y} {
  if {$y >= $::band_high} {
    return north
  }
  if {$y <= $::band_low} {
    return south
  }
  for {set index 0} {$index < [llength $::lanes]} {incr index} {
    lassign [lindex $::lanes $index] west east
    if {$x >= $west && $x <= $east} {
      return $index
    }
  }
  return [expr {$y - $::band_low < $::band_high - $y ? "south" : "north"}]
}

proc distance_to {low high x0 x1} {
  return [expr {max(0, $x0 - $high, $low - $x1)}]
}

# extents of a net: along each strip, up and down each lane, and across the slices
# A net with pins in both strips and none in the band runs through the lane that adds the least wire, and
# where a lane joins a strip counts as a pin of the strip. A net whose pins all stand in the band runs across
# the slices between its lanes on TopMetal2, at the mean height of its pins, and never enters a strip.
proc net_spans {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match $::block_master [[$inst getMaster] getName]]} {
      set slice [$inst getBBox]
      set y [expr {2 * $y > [$slice yMin] + [$slice yMax] ? $::band_high : $::band_low}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set north {}
  set south {}
  set lane_points {}
  foreach {x y} $points {
    set place [place_of $x $y]
    switch $place {
      north { lappend north $x }
      south { lappend south $x }
      default { dict lappend lane_points $place $x $y }
    }
  }
  set spans [dict create lanes {}]

  if {$north eq "" && $south eq ""} {
    set xs {}
    set ys {}
    foreach {x y} $points {
      lappend xs $x
      lappend ys $y
    }
    set across [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    dict for {index coordinates} $lane_points {
      set lane_ys [list $across]
      foreach {x y} $coordinates {
        lappend lane_ys $y
      }
      dict set spans lanes $index [list [tcl::mathfunc::min {*}$lane_ys] [tcl::mathfunc::max {*}$lane_ys]]
    }
    if {[dict size $lane_points] > 1} {
      dict set spans over [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    return $spans
  }

  if {$north ne "" && $south ne "" && [dict size $lane_points] == 0} {
    set north_low [tcl::mathfunc::min {*}$north]
    set north_high [tcl::mathfunc::max {*}$north]
    set south_low [tcl::mathfunc::min {*}$south]
    set south_high [tcl::mathfunc::max {*}$south]
    set best ""
    foreach index $::lane_order {
      lassign [lindex $::lanes $index] west east
      set detour [expr {[distance_to $north_low $north_high $west $east] + [distance_to $south_low $south_high $west $east]}]
      if {$best eq "" || $detour < $best} {
        set best $detour
        set chosen $index
      }
    }
    dict set lane_points $chosen {}
  }
  set north_xs $north
  set south_xs $south
  dict for {index coordinates} $lane_points {
    lassign [lindex $::lanes $index] west east
    set xs {}
    set ys {}
    foreach {x y} $coordinates {
      lappend xs [expr {min(max($x, $west), $east)}]
      lappend ys $y
    }
    foreach {side strip top} [list north $north $::band_high south $south $::band_low] {
      if {$strip eq ""} {
        continue
      }
      lappend ys $top
      if {$xs ne ""} {
        set joins $xs
      } else {
        set low [tcl::mathfunc::min {*}$strip]
        set high [tcl::mathfunc::max {*}$strip]
        set joins [expr {$high < $west ? $west : ($low > $east ? $east : max($west, $low))}]
      }
      lappend ${side}_xs {*}$joins
    }
    dict set spans lanes $index [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  foreach side {north south} {
    set xs [set ${side}_xs]
    if {[llength $xs] > 1} {
      dict set spans $side [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }
  return $spans
}

# the column first, then the channels, then the edge columns
set lane_order $column
foreach kind {channel edge} {
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    if {[lindex $lanes $index 2] eq $kind} {
      lappend lane_order $index
    }
  }
}

# cuts: name, kind, axis of the line, position, extent along it
# The strips are cut at every slice edge, once where two slices abut.
set edges {}
foreach box $slice_boxes {
  lassign $box name west _ east
  dict lappend edges $west "west edge of $name"
  dict lappend edges $east "east edge of $name"
}
lassign [lindex $lanes $column] column_west column_east
set cuts {}
foreach strip {north south} {
  set from [expr {$strip eq "north" ? $band_high : $south_bottom}]
  set to [expr {$strip eq "north" ? $north_top : $band_low}]
  foreach x [lsort -integer [dict keys $edges]] {
    set names [dict get $edges $x]
    if {[llength $names] > 1} {
      set where "between [lindex [lindex $names 0] end] and [lindex [lindex $names 1] end]"
    } else {
      set where [lindex $names 0]
    }
    if {$x == $column_west || $x == $column_east} {
      append where ", beside the column"
    }
    lappend cuts [list "$strip strip, $where" $strip x $x $from $to]
  }
}

set top [lindex $queue_boxes 0 4]
lappend cuts [list "column above the queue macros" lane:$column y [expr {($top + $band_high) / 2}] $column_west $column_east]
foreach box $queue_boxes {
  lassign $box name _ y0 _ y1
  lappend cuts [list "column beside $name" lane:$column y [expr {($y0 + $y1) / 2}] $column_west $column_east]
}
set bottom [lindex $queue_boxes end 2]
lappend cuts [list "column below the queue macros" lane:$column y [expr {($bottom + $band_low) / 2}] $column_west $column_east]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  lassign [lindex $lanes $index] west east kind name
  if {$kind eq "channel"} {
    lappend cuts [list $name lane:$index y [expr {($band_low + $band_high) / 2}] $west $east]
  }
}

# edge columns: near each strip and at the middle, each on a TopMetal2 strap
# The Metal4 pair of the column takes the strap's via stack there, which a wire along the column passes at
# every strap.
set strap_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y - $row_height >= $band_low && $y + $row_height <= $band_high} {
          lappend strap_rows $y
        }
      }
    }
  }
}
set strap_rows [lsort -integer -unique $strap_rows]
if {[llength $strap_rows] < 3} {
  error "fewer than three TopMetal2 straps cross the band"
}
set middle_row [lindex $strap_rows 0]
foreach y $strap_rows {
  if {abs(2 * $y - $band_low - $band_high) < abs(2 * $middle_row - $band_low - $band_high)} {
    set middle_row $y
  }
}
for {set index 0} {$index < [llength $lanes]} {incr index} {
  lassign [lindex $lanes $index] west east kind name
  if {$kind ne "edge"} {
    continue
  }
  foreach where {"near the north strip" "at the middle" "near the south strip"} y [list [lindex $strap_rows end] $middle_row [lindex $strap_rows 0]] {
    lappend cuts [list "$name, $where" lane:$index y $y $west $east]
  }
}
foreach box $slice_boxes {
  lassign $box name west _ east
  lappend cuts [list "over $name, at its middle" over x [expr {($west + $east) / 2}] $band_low $band_high]
}

# nets across each cut
set counts {}
foreach net $signal_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set spans [net_spans $net]
  foreach cut $cuts {
    lassign $cut name kind axis position
    set crosses 0
    switch -glob $kind {
      north - south - over {
        if {[dict exists $spans $kind]} {
          lassign [dict get $spans $kind] low high
          set crosses [expr {$low < $position && $high > $position}]
        }
      }
      lane:* {
        set index [string range $kind 5 end]
        if {[dict exists $spans lanes $index]} {
          lassign [dict get $spans lanes $index] low high
          set crosses [expr {$low < $position && $high > $position}]
        }
      }
    }
    if {$crosses} {
      dict incr counts [list $name [crossing_bus $net $axis $position]]
    }
  }
}

# report: one line a bus, then the tracks of each layer that runs across the cut, then the total
puts "buses | [join [lmap bus $bus_order {dict get $bus_label $bus}] { | }]"
foreach cut $cuts {
  lassign $cut name kind axis position from to
  set direction [expr {$axis eq "x" ? "HORIZONTAL" : "VERTICAL"}]
  if {$axis eq "x"} {
    puts [format "cut | %s | x %.2f | y %.2f to %.2f | %.2f um" $name [microns $position] [microns $from] \
      [microns $to] [microns [expr {$to - $from}]]]
  } else {
    puts [format "cut | %s | y %.2f | x %.2f to %.2f | %.2f um" $name [microns $position] [microns $from] \
      [microns $to] [microns [expr {$to - $from}]]]
  }
  set nets 0
  foreach bus $bus_order {
    if {[dict exists $counts [list $name $bus]]} {
      set count [dict get $counts [list $name $bus]]
      puts [format "wires | %s | %s | %d" $name [dict get $bus_label $bus] $count]
      incr nets $count
    }
  }
  set tracks 0
  foreach layer $layers {
    if {[[routing_layer $layer] getDirection] ne $direction} {
      continue
    }
    lassign [free_tracks $layer $axis $position $from $to] all free usable cells
    puts [format "tracks | %s | %s | %d | %d | %d" $name $layer $all $free $usable]
    incr tracks $usable
    # The texture bus takes one track a routing cell over the slices, so its room there is the cells.
    if {$kind eq "over" && $layer eq "TopMetal2"} {
      puts [format "cells | %s | %s | %d" $name $layer $cells]
    }
  }
  if {$tracks == 0} {
    puts [format "total | %s | %d | 0 | no tracks" $name $nets]
  } else {
    puts [format "total | %s | %d | %d | %.0f%%" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
