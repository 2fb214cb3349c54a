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

# every endpoint's worst path on one side: "end SIDE CLOCK SLACK PIN" and "capture SIDE PIN CLOCK_PIN EARLY LATE"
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
  puts $out "done [llength $ends]"
  close $out
  file rename -force $path.part $path
}
