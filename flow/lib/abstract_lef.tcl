# abstract with its Metal1 obstruction over the core alone
# The block draws Metal1 only in its rows, so the obstruction ends at the core's south and north edges, and the
# rails of a parent's rows can run along the block's edges.
proc write_block_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set whole [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set inner [format "RECT  0 %g %g %g ;" [expr {double([$core yMin]) / $units}] [expr {double([$die xMax]) / $units}] \
    [expr {double([$core yMax]) / $units}]]
  set pattern "LAYER Metal1 ;\n     $whole"
  if {[string first $pattern $text] < 0} {
    error "abstract: no whole-area Metal1 obstruction to narrow in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [string map [list $pattern "LAYER Metal1 ;\n     $inner"] $text]
  close $channel
}
