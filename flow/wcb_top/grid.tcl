# TopMetal1 straps clear of the edge columns, with a pair in the column's logic band
# The first offset from the strap offset, in steps of a site, is taken on whose pitch no pair reaches into either
# edge column and one pair stands inside the logic band beside the queue macros, whose rails otherwise reach a
# strap only at the band's ends (the band's VSS dropped 1.22% in run r16).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set west_clear [expr {$west_edge_width + $block_gap}]
set east_clear [expr {$east_edge_width + $block_gap}]
set macro_right 0.0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
    set macro_right [expr {max($macro_right, double([[$inst getBBox] xMax]) / $units)}]
  }
}
set band_left [expr {$macro_right + $queue_halo - $core_x + 1.0}]
set band_right [expr {$band_left + $column_logic - 2.0}]
set vertical_offset ""
for {set offset $strap_offset} {$offset < $strap_offset + $strap_pitch} {set offset [expr {$offset + 0.48}]} {
  set last [expr {$offset + floor(($core_width - $offset) / $strap_pitch) * $strap_pitch}]
  set in_band [expr {$offset + ceil(($band_left - $offset) / $strap_pitch) * $strap_pitch}]
  if {$offset >= $west_clear && ($last + $pair_width <= $core_width - $east_clear || $last >= $core_width)
      && $in_band + $pair_width <= $band_right} {
    set vertical_offset $offset
    break
  }
}
if {$vertical_offset eq ""} {
  error "no TopMetal1 strap offset keeps the edge columns clear and reaches the column's logic band"
}
puts [format "TopMetal1 straps from %.2f um, a pair at %.2f um in the logic band" $vertical_offset $in_band]

# a Metal4 pair along the inner side of each edge column, clear of the slice's edge
# A stripe closer to the slice lost its stacks to the TopMetal2 straps in run r15, and the column dropped 11%.
set edge_pair [expr {2 * $edge_stripe_width + $edge_stripe_spacing}]
set edge_offset [expr {$west_edge_width + $block_gap - $edge_stripe_clearance - $edge_pair}]
set edge_pitch [expr {$core_width - $east_edge_width - $block_gap + $edge_stripe_clearance - $edge_offset}]

# rails and straps, TopMetal2 straps across the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $edge_stripe_width -spacing $edge_stripe_spacing -pitch $edge_pitch \
  -offset $edge_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $vertical_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices joined from TopMetal2 onto their TopMetal1 straps
define_pdn_grid -name slices -macro -cells wcb_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# The queue memories lie on their side, so their Metal4 supply pins run east to west and take TopMetal1.
# A pair every 32 um leaves most of TopMetal1 over them to the wires that run up the column.
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memory -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 32.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}

# supply ports
# The TopMetal2 straps reach the die's edges, so each strap takes a pin of its port at its west and east end.
set block [ord::get_db_block]
foreach net_name {VSS VDD} signal {GROUND POWER} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setSigType $signal
  $bterm setIoType INOUT
}

# every TopMetal2 strap to both die edges, with a pin at each end
# The grid generator stops a strap short of the die edge, and leaves out its pin, where a texture pin stands 4 um
# beside its end, which the spacing rule allows (run r17 had 12 of the 31 VSS straps with pins). Such a strap is
# drawn on to the edge here and given its pins, 2 um long and as wide as the strap.
proc level_supply_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set length [expr {round(2.0 * $units)}]
  set reach [expr {round(40.0 * $units)}]
  foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set ends {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set ends [list [expr {[$box xMin] == [$die xMin] ? "west" : "east"}] [$box yMin]] 1
      }
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape getDX] > [$shape getDY]} {
          lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set extension [odb::dbSWire_create $net ROUTED]
    set drawn 0
    set added 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      foreach side {west east} {
        if {[dict exists $ends [list $side $y0]]} {
          continue
        }
        if {$side eq "west"} {
          if {$x0 > [$die xMin] + $reach} {
            continue
          }
          if {$x0 > [$die xMin]} {
            odb::dbSBox_create $extension $layer [$die xMin] $y0 $x0 $y1 STRIPE
            incr drawn
          }
          set pin_x [$die xMin]
        } else {
          if {$x1 < [$die xMax] - $reach} {
            continue
          }
          if {$x1 < [$die xMax]} {
            odb::dbSBox_create $extension $layer $x1 $y0 [$die xMax] $y1 STRIPE
            incr drawn
          }
          set pin_x [expr {[$die xMax] - $length}]
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $pin_x $y0 [expr {$pin_x + $length}] $y1
        $bpin setPlacementStatus FIRM
        dict set ends [list $side $y0] 1
        incr added
      }
    }
    set pins 0
    foreach bpin [$bterm getBPins] {
      incr pins [llength [$bpin getBoxes]]
    }
    puts "supply pins of $net_name: $drawn straps drawn on to the edge, $added pins added, $pins in all"
    if {$pins != 2 * [llength $straps]} {
      error "supply pins of $net_name: $pins for [llength $straps] straps"
    }
  }
}
