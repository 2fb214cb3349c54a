# straight guides for the texture wires
# Each texture wire has a TopMetal2 track of its own across the slices, but the global router sends some of
# them round through the edge columns and the strips where a routing cell on the way is busy. So each wire's
# guides are replaced by the routing cells of its pins on every layer, the edge column between a pin and the
# track, and the track's row on TopMetal2 from end to end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set cell [expr {round(15 * 0.48 * $units)}]
set stack {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend stack [$tech findLayer $name]
}
set top_layer [lindex $stack end]

proc cell_box {x0 y0 x1 y1} {
  set cell $::cell
  return [odb::new_Rect [expr {($x0 / $cell) * $cell}] [expr {($y0 / $cell) * $cell}] \
    [expr {($x1 / $cell + 1) * $cell}] [expr {($y1 / $cell + 1) * $cell}]]
}

set rewritten 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tex_pipe\.west_(valid|data\\\[(\d+)\\\])\$.*_driver$} [$inst getName] -> field bit]} {
    continue
  }
  set port [expr {$field eq "valid" ? "tex_in_valid" : "tex_in_data\[$bit\]"}]
  set port_box [[$block findBTerm $port] getBBox]
  set track_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set net [[$inst findITerm X] getNet]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set west 1e12
  set east 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
    foreach layer $stack {
      odb::dbGuide_create $net $layer $layer [cell_box $x [expr {min($y, $track_y)}] $x [expr {max($y, $track_y)}]] 0
    }
  }
  odb::dbGuide_create $net $top_layer $top_layer [cell_box $west $track_y $east $track_y] 0
  incr rewritten
}
puts "texture guides: $rewritten wires"
if {$rewritten != 145} {
  error "texture guides: $rewritten wires, 145 expected"
}
