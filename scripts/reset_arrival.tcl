# The clear arcs of the registers (RESET_B to Q) are left out of timing unless this is set before the design is
# linked, and the core reset reaches every register behind the first synchronizer through such an arc.
set sta_preset_clear_arcs_enabled 1

foreach library $::env(RESET_LIBS) {
  read_liberty $library
}
if {[info exists ::env(RESET_DB)]} {
  read_db $::env(RESET_DB)
} else {
  foreach netlist $::env(RESET_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(RESET_TOP)
}

set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)

# parasitics, each file for the whole design or as instance=file
set spef_count 0
foreach item $::env(RESET_SPEF) {
  set parts [split $item =]
  if {[llength $parts] == 2} {
    read_spef -path [lindex $parts 0] [lindex $parts 1]
  } else {
    read_spef $item
  }
  incr spef_count
}

set out [open $::env(RESET_OUT).part w]
puts $out "design $::env(RESET_NAME)"
puts $out "parasitics $spef_count"

# loaded nets without parasitics
# Tie cells and pins that drive nothing are left out, because no SPEF writer gives them a wire.
if {$spef_count} {
  with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match {*/L_[HL][IO]} $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    if {$object eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
      incr missing
    }
  }
  puts $out "unannotated $missing"
}

# every asynchronous set and clear pin, and the inputs of hardened blocks that carry a reset into them
set async_pins [all_registers -async_pins]
set block_pins [get_pins -quiet $::env(RESET_BLOCK_PINS)]
set endpoints [concat $async_pins $block_pins]
puts $out "async_pins [llength $async_pins]"
puts $out "block_pins [llength $block_pins]"
foreach pin $block_pins {
  puts $out "block [get_full_name $pin]"
}

# the falling edge of each reset port to every such pin, falling there too
# A path delay to a pin makes it an endpoint, so the assertion's arrival is reported where no check would end. A
# pin that sees the assertion only as a rising edge is left unreached.
set reached [dict create]
foreach source $::env(RESET_SOURCES) {
  set port [get_ports -quiet $source]
  if {$port eq ""} {
    puts $out "source $source absent"
    continue
  }
  set_max_delay $::env(RESET_LIMIT) -ignore_clock_latency -from $port -to $endpoints
  set count 0
  set worst ""
  foreach end [find_timing_paths -fall_from $port -fall_to $endpoints -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $end endpoint]]
    set arrival [get_property $end arrival]
    if {![dict exists $reached $pin]} {
      dict set reached $pin $source
    }
    puts $out [format "arrival %s %.4f %s" $source $arrival $pin]
    if {$worst eq "" || $arrival > [get_property $worst arrival]} {
      set worst $end
    }
    incr count
  }
  puts $out "source $source $count"

  # the worst path, point by point
  if {$worst ne ""} {
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set type port
      if {[string first / $name] >= 0} {
        set type [get_property [get_cells -of_objects $pin] ref_name]
      }
      puts $out [format "point %s %.4f %s %s" $source [get_property $point arrival] $name $type]
    }
  }
}

# pins that no reset port reaches, with the cell that drives them
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver "none"
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver [get_property [get_cells -of_objects $other] ref_name]
    }
    if {$driver eq "none" && [get_ports -quiet -of_objects $net] ne ""} {
      set driver "port:[get_full_name [get_ports -of_objects $net]]"
    }
  }
  puts $out "unreached $name $driver"
}

puts $out done
close $out
file rename -force $::env(RESET_OUT).part $::env(RESET_OUT)
