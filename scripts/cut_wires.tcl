# nets that cross the slice's cuts, by bus, from the pins' spans on a placed layout
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# macro columns and the cuts between them
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $box
  }
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 3} {
  error "expected three macro columns, found [llength $column_x]"
}
lassign $column_x west_x fragment_x east_x
set west_right [[lindex [dict get $columns $west_x] 0] xMax]
set fragment_right [[lindex [dict get $columns $fragment_x] 0] xMax]
set low 1e12
set high 0
set middle 0
foreach box [dict get $columns $west_x] {
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
set middle [expr {($low + $high) / 2}]
set die [$block getDieArea]

# name, orientation, position, extent
set cuts [list \
  [list "north strip to the macro rows" y $high [$die xMin] [$die xMax]] \
  [list "west band at the middle" y $middle $west_right $fragment_x] \
  [list "fragment column" x [expr {($fragment_x + $fragment_right) / 2}] $low $high] \
  [list "east band at the middle" y $middle $fragment_right $east_x] \
  [list "macro rows to the south strip" y $low [$die xMin] [$die xMax]]]

proc bus_of {net} {
  set name [$net getName]
  foreach {pattern bus} {
    {g_index*rd_data*} "index read data"
    {g_bank*rd_data*} "fragment read data"
    {op_*} "op input"
    {res_*} "result output"
    {stat_*} "status output"
  } {
    if {[string match $pattern $name]} {
      return $bus
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set memory [expr {[string match *256x32* [$master getName]] ? "index" : "fragment"}]
    switch -glob $pin {
      B_DIN* { return "$memory write data" }
      B_BM* { return "$memory write mask" }
      *ADDR* { return "$memory address" }
      *EN* { return "$memory enables" }
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock"
  }
  return "other logic"
}

set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set bus ""
  foreach cut $cuts {
    lassign $cut cut_name axis position from to
    if {$axis eq "y"} {
      set crosses [expr {$y0 < $position && $y1 > $position && $x1 > $from && $x0 < $to}]
    } else {
      set crosses [expr {$x0 < $position && $x1 > $position && $y1 > $from && $y0 < $to}]
    }
    if {$crosses} {
      if {$bus eq ""} {
        set bus [bus_of $net]
      }
      dict incr counts [list $cut_name $bus]
    }
  }
}

# tracks across a cut on the layers that run across it, after the routing stage's adjustments
# Macros block Metal1 to Metal4. Each TopMetal1 strap takes two tracks, and a pair stands every 60 um.
proc covered {axis position from to} {
  set length 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "y" && [$box yMin] < $position && [$box yMax] > $position} {
      incr length [expr {max(0, min($to, [$box xMax]) - max($from, [$box xMin]))}]
    } elseif {$axis eq "x" && [$box xMin] < $position && [$box xMax] > $position} {
      incr length [expr {max(0, min($to, [$box yMax]) - max($from, [$box yMin]))}]
    }
  }
  return [microns $length]
}
proc tracks {axis position from to} {
  set length [microns [expr {$to - $from}]]
  set open [expr {$length - [covered $axis $position $from $to]}]
  if {$axis eq "y"} {
    set straps [expr {2 * $length / 60.0}]
    return [expr {int($open / 0.48 * 0.70 + $open / 0.48 * 0.85 + ($length / 2.28 - 2 * $straps) * 0.85)}]
  }
  return [expr {int($open / 0.42 * 0.70 + $length / 0.42 * 0.85)}]
}

foreach cut $cuts {
  lassign $cut cut_name axis position from to
  set total 0
  foreach key [lsort [dict keys $counts]] {
    if {[lindex $key 0] eq $cut_name} {
      puts [format "cut %s | %s | %d" $cut_name [lindex $key 1] [dict get $counts $key]]
      incr total [dict get $counts $key]
    }
  }
  puts [format "cut %s | total | %d | %d tracks | at %.1f um, from %.1f to %.1f um" $cut_name $total \
    [tracks $axis $position $from $to] [microns $position] [microns $from] [microns $to]]
}
