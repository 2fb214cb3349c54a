# The fill moves the clock trees' insertion and takes slack from long wires, so it keeps further away from every
# clock net and from the nets of setup paths under GUARD_SLACK on the unfilled copy.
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
