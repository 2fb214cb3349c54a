source [file join [file dirname [info script]] kit.tcl]
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]

# nets to route
set channel [open $::env(HELD_NETS)]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set routed $name 1
}
close $channel

# every other wire held as a special wire of its net
# The router leaves special wiring alone, so these wires stand as they are and the nets that changed are routed
# round them. Special wiring keeps only the layer's own spacing, so nets under a wider spacing rule (the clock
# trees) stay ordinary routed nets, which the router keeps its distance from.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]
      || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "held route: [llength $held] nets held, [dict size $routed] to route"

# wires of the clock trees as read, to find any that the router moves
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $boxes]
}
set tree_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    dict set tree_wires [$net getName] [wire_shapes $net]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers
lassign [split $signal_layers -] bottom_layer top_layer

# held wires on the lowest layers over a pin of a routed net are routed again too, so that every pin keeps a way in
# Clock nets stay held, since their delays set the release's clock arrivals.
proc releasable {net} {
  return [expr {[$net getSigType] ne "CLOCK"}]
}

proc release_over_pins {} {
  set halo [expr {round($::env(HELD_RELEASE_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set grid 10000
  set boxes {}
  foreach name [dict keys $::routed] {
    foreach iterm [[$::block findNet $name] getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      for {set column [expr {$x0 / $grid}]} {$column <= $x1 / $grid} {incr column} {
        for {set row [expr {$y0 / $grid}]} {$row <= $y1 / $grid} {incr row} {
          dict lappend boxes $column,$row [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set released {}
  foreach net $::held {
    if {![releasable $net]} {
      continue
    }
    set hit 0
    foreach special [$net getSWires] {
      foreach shape [$special getWires] {
        set layer [$shape getTechLayer]
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getBottomLayer]
        }
        if {[$layer getName] ni $::held_release_layers} {
          continue
        }
        set column [expr {[$shape xMin] / $grid}]
        for {} {!$hit && $column <= [$shape xMax] / $grid} {incr column} {
          for {set row [expr {[$shape yMin] / $grid}]} {!$hit && $row <= [$shape yMax] / $grid} {incr row} {
            if {![dict exists $boxes $column,$row]} {
              continue
            }
            foreach box [dict get $boxes $column,$row] {
              lassign $box x0 y0 x1 y1
              if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend released $net
    }
  }
  foreach net $released {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set ::routed [$net getName] 1
    dict set ::released [$net getName] 1
  }
  set ::held [lmap net $::held {expr {[dict exists $::released [$net getName]] ? [continue] : $net}}]
  return [llength $released]
}

set released {}
puts "held route: [release_over_pins] held nets released over pins of routed nets"
global_route -congestion_report_file $::env(HELD_CONGESTION)
detailed_route -output_drc $::env(HELD_DRC) -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

dict for {name boxes} $tree_wires {
  if {[wire_shapes [$block findNet $name]] ne $boxes} {
    dict set released $name 1
  }
}
puts "held route: [llength [lmap name [dict keys $tree_wires] {expr {[dict exists $released $name] ? 1 : [continue]}}]]\
  clock tree nets moved by the router"
set channel [open $::env(HELD_RELEASED) w]
puts $channel [join [dict keys $released] \n]
close $channel

# the routed nets alone, with the held nets as they were read
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(HELD_DEF_OUT)
