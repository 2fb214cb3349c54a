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
