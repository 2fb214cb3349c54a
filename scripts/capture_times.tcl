# the capture clock pin of a path end (the reference pin at a port) with its early and late arrival
# Every register is clocked on the rising edge (no latch, no falling-edge flop), so the rise arrivals are those of
# the capture edge; check_capture_edges stops the session otherwise.
proc capture_times {end} {
  set pin [get_property $end endpoint_clock_pin]
  if {$pin eq ""} {
    return "none none none"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return "[get_full_name $pin] none none"
  }
  return [format "%s %.4f %.4f" [get_full_name $pin] $early $late]
}

proc check_capture_edges {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set others [concat [all_registers -level_sensitive -clock $name] [all_registers -fall_clock $name]]
    if {[llength $others]} {
      puts "capture_times: [llength $others] latches or falling-edge registers on $name"
      exit 1
    }
  }
}

# clock tree of the session: each clock pin's path from the clock's port, as the pins that drive it
# A buffer passes the clock from A and a clock gate from CLK; any other cell on a clock path stops the session,
# since the walk would not know which input carries the clock.
set ::tree_paths [dict create]
proc tree_path {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::tree_paths $name]} {
    return [dict get $::tree_paths $name]
  }
  set driver ""
  set net [get_nets -quiet -of_objects $pin]
  # A net inside a hardened block's instance that has no driver there comes in through the block's port of the
  # same name, whose outer net holds the driver.
  set boundary [get_pins -quiet [get_full_name $net]]
  if {$net ne "" && $boundary ne "" && [get_property $boundary is_hierarchical]} {
    set net [get_nets -quiet -of_objects $boundary]
  }
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
          set path [list [get_full_name $port] $name]
          dict set ::tree_paths $name $path
          return $path
        }
      }
    }
  }
  if {$driver eq ""} {
    puts "capture_times: no driver found for the clock pin $name"
    exit 1
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set input A
  } elseif {[string match *lgcp* $master]} {
    set input CLK
  } else {
    puts "capture_times: the clock pin $name is driven by $master, which the walk does not follow"
    exit 1
  }
  set path [concat [lrange [tree_path [get_pins [get_full_name $cell]/$input]] 0 end-1] [list [get_full_name $driver] $name]]
  dict set ::tree_paths $name $path
  return $path
}

# the clock pin that launches a path: the register's own, or the reference pin of an input's delay
proc launch_pin {end references} {
  set start [get_property $end startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || ![dict exists $references [get_name $clock]]} {
      return ""
    }
    return [dict get $references [get_name $clock]]
  }
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend clocks $pin
    }
  }
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
}

# the last pin that the launch and capture clock paths share, or the clock's port where none is known
proc branch_pin {launch capture} {
  set down [tree_path $capture]
  if {$launch eq ""} {
    return [lindex $down 0]
  }
  set up [tree_path $launch]
  set shared [lindex $down 0]
  foreach a $up b $down {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  return $shared
}

# for each endpoint under 0.25 ns its worst 20 paths' slack and branch pin, then every clock tree pin with its early
# and late arrival: "branch SIDE ENDPOINT SLACK PIN", "paths SIDE ENDPOINT N LAST_SLACK", "node PIN EARLY LATE"
proc write_branch_lines {out side} {
  set limit 0.25
  set count 20
  foreach pin [all_registers -clock_pins] {
    tree_path $pin
  }
  # A search drops the path objects of the one before it, so each search's paths are read out before the next.
  set references [dict create]
  foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    set at [lsearch $reference -reference_pin]
    if {$at >= 0} {
      dict set references [get_name $clock] [lindex $reference [expr {$at + 1}]]
    }
  }
  set targets {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $limit] {
    if {[get_property $end endpoint_clock_pin] ne ""} {
      lappend targets [get_property $end endpoint]
    }
  }
  foreach endpoint $targets {
    set found {}
    foreach one [find_timing_paths -path_delay $side -to $endpoint -group_path_count $count -endpoint_path_count $count \
      -unique_paths_to_endpoint] {
      lappend found [list [get_property $one slack] [launch_pin $one $references] [get_property $one endpoint_clock_pin]]
    }
    set name [get_full_name $endpoint]
    foreach item $found {
      lassign $item slack launch capture
      puts $out [format "branch %s %s %.4f %s" $side $name $slack [branch_pin $launch $capture]]
    }
    puts $out [format "paths %s %s %d %.4f" $side $name [llength $found] [lindex $found end 0]]
  }
  set nodes {}
  dict for {name pins} $::tree_paths {
    foreach pin $pins {
      dict set nodes $pin 1
    }
  }
  foreach name [dict keys $nodes] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    puts $out [format "node %s %.4f %.4f" $name $early $late]
  }
}

# every endpoint's worst path on one side, "end SIDE CLOCK SLACK PIN" and "capture SIDE PIN CLOCK_PIN EARLY LATE",
# with the branch lines
proc write_endpoints {path side} {
  check_capture_edges
  set out [open $path.part w]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $out "end $side $clock [format %.4f [get_property $end slack]] $pin"
    puts $out "capture $side $pin [capture_times $end]"
  }
  write_branch_lines $out $side
  puts $out "done [llength $ends]"
  close $out
  file rename -force $path.part $path
}
