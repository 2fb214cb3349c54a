proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc swapped_cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $::scan_twin $name]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twin $name]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ports in bus order: valid before data, bit 0 first
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# one pin every pitch along an edge, from start towards east or north
proc place_pin_row {pins edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set right [microns [$die xMax]]
  set top [microns [$die yMax]]
  set position $start
  foreach pin $pins {
    switch $edge {
      north { set location [list $position $top] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $right $position] }
    }
    place_pin -pin_name $pin -layer [dict get $::pin_layers $edge] -location $location \
      -pin_size [dict get $::pin_sizes $edge] -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc row_at {x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - round($y * $units)) < 2 && [$box xMin] <= round($x * $units) && round($x * $units) < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# read capture registers of a memory wrapper, fixed beside their data pins
# The memory's access time leaves about half a nanosecond for the wire to the capture register, so each
# register is put in the first free row outside the halo, at its own output pin, before placement starts.
proc place_capture_registers {macro halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set name [$macro getName]
  set prefix [string range $name 0 [string last . $name]]
  set box [$macro getBBox]
  set row_height 3.78
  set site 0.48
  set core_x [microns [[$block getCoreArea] xMin]]
  set core_y [microns [[$block getCoreArea] yMin]]
  set wanted {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] != 0 || ![dict exists $::scan_twin [[$inst getMaster] getName]]} {
      continue
    }
    set rest [string range $inst_name [string length $prefix] end]
    if {[regexp {^rd_data\\?\[(\d+)\\?\]} $rest -> bit]} {
      set pin [$macro findITerm "A_DOUT\[$bit\]"]
    } elseif {[string match rd_pending* $rest]} {
      set pin [$macro findITerm A_REN]
    } else {
      continue
    }
    set pin_box [$pin getBBox]
    lappend wanted [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] $inst]
  }

  # side of the macro that carries the pins
  lassign [lindex $wanted 0] pin_x pin_y
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set distances [list [expr {abs($pin_y - $bottom)}] south [expr {abs($pin_y - $top)}] north \
    [expr {abs($pin_x - $left)}] west [expr {abs($pin_x - $right)}] east]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]

  set placed 0
  set next -1e9
  set along [expr {$side in {south north} ? 0 : 1}]
  foreach item [lsort -real -index $along $wanted] {
    lassign $item pin_x pin_y inst
    # the scan twin is wider and keeps the flop's origin, so it is sized for
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::scan_twin $master_name]} {
      set master_name [dict get $::scan_twin $master_name]
    }
    lassign [master_size $master_name] width height
    switch $side {
      south {
        set y [expr {$core_y + floor(($bottom - $halo - $core_y) / $row_height) * $row_height - $row_height}]
        set x [expr {max($next, $core_x + round(($pin_x - $width / 2 - $core_x) / $site) * $site)}]
        set next [expr {$x + $width}]
      }
      north {
        set y [expr {$core_y + ceil(($top + $halo - $core_y) / $row_height) * $row_height}]
        set x [expr {max($next, $core_x + round(($pin_x - $width / 2 - $core_x) / $site) * $site)}]
        set next [expr {$x + $width}]
      }
      east {
        set x [expr {$core_x + ceil(($right + $halo - $core_x) / $site) * $site}]
        set y [expr {max($next, $core_y + floor(($pin_y - $core_y) / $row_height) * $row_height)}]
        set next [expr {$y + $row_height}]
      }
      west {
        set x [expr {$core_x + floor(($left - $halo - $width - $core_x) / $site) * $site}]
        set y [expr {max($next, $core_y + floor(($pin_y - $core_y) / $row_height) * $row_height)}]
        set next [expr {$y + $row_height}]
      }
    }
    set row [row_at $x $y]
    if {$row eq ""} {
      error "capture register [$inst getName] has no row at $x $y"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    incr placed
  }
  return $placed
}
