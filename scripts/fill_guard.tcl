# Nets that the metal fill keeps further away from: every clock net, and every net on a setup path at the slow corner
# whose slack is under GUARD_SLACK, timed on the unfilled copy of the routed level with sign-off's extraction
# (specification, section Metal fill). The fill moves the clock trees' insertion and takes slack from long wires; the
# guard keeps both near their unfilled values where the margin is small.
#
# Writes one row per wire shape of a guarded net, in database units (1 nm):
#   guard KIND LAYER X1 Y1 X2 Y2     KIND clock or critical
# and, after them, 'nets KIND N' for each kind and 'done'.
#
# Environment: GUARD_DB (the unfilled copy), GUARD_LIBS, GUARD_SDC, GUARD_SPEF (slow corner), GUARD_SLACK (ns),
# GUARD_OUT, THREADS.

read_db $::env(GUARD_DB)
foreach library $::env(GUARD_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(GUARD_SDC)
read_spef $::env(GUARD_SPEF)
set block [ord::get_db_block]
if {[$block getDefUnits] != 1000} {
  puts "fill_guard: the layout has [$block getDefUnits] units a micron, not 1000"
  exit 1
}

set guarded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set guarded [$net getName] clock
  }
}
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
  -slack_max $::env(GUARD_SLACK)]
foreach end $ends {
  foreach point [get_property $end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $guarded $name]} {
      dict set guarded $name critical
    }
  }
}

set out [open $::env(GUARD_OUT).part w]
set counts {clock 0 critical 0}
set shape [odb::dbShape]
dict for {name kind} $guarded {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "fill_guard: net $name of the timing is not in the layout"
    exit 1
  }
  dict incr counts $kind
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $out "guard $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
}
dict for {kind count} $counts {
  puts $out "nets $kind $count"
}
puts $out "paths [llength $ends]"
puts $out done
close $out
file rename -force $::env(GUARD_OUT).part $::env(GUARD_OUT)
puts "fill_guard: [dict get $counts clock] clock nets, [dict get $counts critical] nets on [llength $ends] paths under $::env(GUARD_SLACK) ns"
