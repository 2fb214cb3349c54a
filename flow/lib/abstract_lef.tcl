# abstract with its Metal1 obstruction over the core alone
# The block draws Metal1 only in its rows, so the obstruction ends half a rail beyond the core's south and north
# edges, where the outer rails end, and the rails of a parent's rows can run along the block's edges.
proc write_block_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set rail 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box getDX] <= [$box getDY]} {
          continue
        }
        set rail [expr {max($rail, [$box getDY])}]
      }
    }
  }
  if {$rail == 0} {
    error "abstract: no Metal1 rail found"
  }
  set half [expr {$rail / 2.0}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set whole [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set inner [format "RECT  0 %g %g %g ;" [expr {double([$core yMin] - $half) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$core yMax] + $half) / $units}]]
  set pattern "LAYER Metal1 ;\n     $whole"
  if {[string first $pattern $text] < 0} {
    error "abstract: no whole-area Metal1 obstruction to narrow in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [string map [list $pattern "LAYER Metal1 ;\n     $inner"] $text]
  close $channel
}
