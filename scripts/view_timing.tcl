set mode $::env(VIEW_MODE)
set results [open $::env(RESULTS).part w]

proc value {number} {
  if {$number eq ""} {
    return none
  }
  return [format %.5f $number]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# worst path of each clock from or to a port, as {clock slack arrival}
proc worst_by_clock {side selection} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] {
    if {[string match -*_from [lindex $selection 0]]} {
      set clock [clock_name [get_property $end endpoint_clock]]
    } else {
      set clock [clock_name [get_property $end startpoint_clock]]
    }
    set slack [get_property $end slack]
    if {![dict exists $found $clock] || $slack < [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $slack [get_property $end arrival]]
    }
  }
  return $found
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# ports that case analysis holds, whose arcs no view carries
proc held_ports {} {
  set held {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      lappend held [get_full_name $port]
    }
  }
  return $held
}

# signal pins of a slice, without its clock and the pins that case analysis holds
proc slice_pins {slice} {
  set pins {}
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {clk scan_en scan_mode}} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# worst setup and hold slack of the paths that a selection names
proc pin_slacks {selection} {
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [value $worst]
  }
  return [join $slacks]
}

# worst setup and hold slack at every port that a view carries arcs for
proc port_slacks {} {
  set clocks [clock_ports]
  set held [held_ports]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $held} {
      continue
    }
    set direction [get_property $port direction]
    set selection [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
    puts $::results "port $name $direction [pin_slacks $selection]"
  }
}

# port delays of a constraints file, as {port direction clock side delay}, in the order that the file sets them
# The file is read in an interpreter of its own that records the delays and takes every other command as a
# no-op. A delay that counts from the mean clock arrival names its clock with @mean.
proc port_budgets {file} {
  set reader [interp create]
  $reader eval {
    set delays {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
    proc at_mean_arrival {clock} { return [list -clock $clock@mean] }
    proc port_delay {direction arguments} {
      set sides {}
      set clock ""
      set words {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max - -min { lappend sides [string range $word 1 end] }
          -clock { incr index; set clock [lindex $arguments $index] }
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              error "port delay: option $word is not read"
            }
            lappend words $word
          }
        }
      }
      if {$clock eq "" || [llength $words] != 2} {
        error "port delay: cannot read $arguments"
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      lassign $words delay ports
      foreach port $ports {
        foreach side $sides {
          lappend ::delays $port $direction $clock $side $delay
        }
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  set delays [$reader eval {set delays}]
  interp delete $reader
  return $delays
}

# the kit's cells and memories at one corner
proc read_cells {corner} {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
}

# the level's routed layout with one copy's parasitics (ROUTED_SPEF) at one corner, and inside a top the slice's
# view of the same end of the fill (SLICE_VIEW)
# The parasitics come first, because the constraints pick each reference register by its clock arrival.
proc open_routed {} {
  uplevel #0 {
    set design $::env(LEVEL)
    set corner $::env(CORNER)
    set_thread_count $::env(THREADS)
    read_cells $corner
    if {[info exists ::env(SLICE_VIEW)]} {
      read_liberty $::env(SLICE_VIEW)
    }
    read_db $::env(BUILD_ROOT)/$design/final.odb
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    read_spef $::env(ROUTED_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}

switch $mode {
  slews {
    # input slews that the constraints' driving cells give
    open_routed
    foreach port [all_inputs] {
      set name [get_full_name $port]
      puts $results "slew $name [value [get_property $port slew_max_rise]] [value [get_property $port slew_max_fall]]"
    }
  }

  arcs {
    # every arc of a view, timed on the routed layout as the view was written
    # A Liberty arc carries no uncertainty and no path exception, since the parent applies its own, so both are
    # taken off. Check arcs keep the constraints' derates and delay arcs are written without them, because a
    # parent derates an instance's delay arcs as any cell's and never its checks.
    open_routed
    set slews {}
    set channel [open $::env(SLEWS)]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "slew"} {
        dict set slews [lindex $line 1] [lrange $line 2 3]
      }
    }
    close $channel
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {![dict exists $slews $name]} {
        error "view timing: no slew for input $name"
      }
      lassign [dict get $slews $name] rise fall
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
    }
    unset_clock_uncertainty -setup [all_clocks]
    unset_clock_uncertainty -hold [all_clocks]
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -to [all_outputs]
    foreach clock [all_clocks] {
      set sources [lmap source [get_property $clock sources] {get_full_name $source}]
      puts $results "clock [get_name $clock] period [value [get_property $clock period]] port [join $sources]"
      puts $results "insertion [get_name $clock] [value [mean_clock_arrival [get_name $clock]]]"
    }

    foreach port [get_ports *] {
      puts $results "port [get_full_name $port] [get_property $port direction]"
    }
    set clocks [clock_ports]
    set held [held_ports]
    set inputs {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clocks} {
        continue
      }
      if {$name in $held} {
        puts $results "held $name"
        continue
      }
      lappend inputs $port
    }
    set outputs [all_outputs]

    # one clock at a time, each arc relating a port to the clock that captures or launches at it
    foreach clock [all_clocks] {
      set_input_delay 0.0 -clock $clock $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side check} {max setup min hold} {
            dict for {found times} [worst_by_clock $side [list -${edge}_from $port -to $clock]] {
              puts $results "input $name $found $check $edge [value [lindex $times 0]]"
            }
          }
        }
      }
    }

    unset_timing_derate
    foreach clock [all_clocks] {
      set_output_delay 0.0 -clock $clock $outputs
      foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side time} {max late min early} {
            dict for {found times} [worst_by_clock $side [list -from $clock -${edge}_to $port]] {
              puts $results "output $name $found $time $edge [value [lindex $times 1]]"
            }
          }
        }
      }
    }
  }

  write_view {
    # a view written as the flow writes it, from the constraints given, and the delay that the driving cell of each
    # clock port adds there, for the check's bad input
    open_routed
    write_timing_model -library_name ${design}_$corner $::env(VIEW_OUT)
    foreach port [clock_ports] {
      set latest 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
          set latest $arrival
        }
      }
      puts $results "clock_driver $port [value $latest]"
    }
  }

  slice_context {
    # the top's own timing with the slice's view inside, at every slice pin
    open_routed
    foreach slice $::env(SLICE_INSTANCES) {
      puts $results "clock_pin $slice [value [get_property [get_pins $slice/clk] slew_max_rise]]"
      foreach pin [slice_pins $slice] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input"} {
          set selection [list -to $pin]
          set point "[value [get_property $pin slew_max_rise]] [value [get_property $pin slew_max_fall]]"
        } else {
          set selection [list -through $pin]
          set point "[value [get_property [get_nets -of_objects $pin] capacitance]] none"
        }
        puts $results "pin $name [get_property $pin direction] [pin_slacks $selection] $point"
      }
    }
  }

  flat {
    # both levels from their routed netlists and parasitics, at every slice pin
    set_thread_count $::env(THREADS)
    read_cells $::env(CORNER)
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier wcb_top
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(TOP_SPEF)
    foreach slice $::env(SLICE_INSTANCES) {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
    foreach slice $::env(SLICE_INSTANCES) {
      foreach pin [slice_pins $slice] {
        puts $results "pin [get_full_name $pin] [get_property $pin direction] [pin_slacks [list -through $pin]]"
      }
    }
  }

  top_ports {
    # the routed level's slack at each of its ports, and where its port delays count from
    open_routed
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set reference [at_mean_arrival $name]
      set index [lsearch $reference -reference_pin]
      if {$index < 0} {
        error "view timing: no reference pin for clock $name"
      }
      set pin [lindex $reference [expr {$index + 1}]]
      puts $results "reference $name [value [mean_clock_arrival $name]] [get_full_name $pin] \
        [value [get_property $pin arrival_min_rise]] [value [get_property $pin arrival_max_rise]]"
    }
    port_slacks
  }

  top_view {
    # the level's view alone in a wrapper, with the level's port delays moved by its mean clock arrival
    set_thread_count $::env(THREADS)
    read_cells $::env(CORNER)
    read_liberty $::env(VIEW)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
    # The constraints give no reference pin where no register is built. The clocks are propagated, so the view's
    # clock pin takes the edge at 0 and its arcs add the level's own insertion delay, as in the chip.
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set means {}
    set channel [open $::env(PORT_RESULTS)]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "reference"} {
        dict set means [lindex $line 1] [lindex $line 2]
      }
    }
    close $channel
    foreach {port direction clock side delay} [port_budgets $::env(SDC_FILE)] {
      set shift 0.0
      if {[string match *@mean $clock]} {
        set clock [string range $clock 0 end-5]
        set shift [dict get $means $clock]
      }
      if {$direction eq "input"} {
        set_input_delay -clock $clock -$side [expr {$delay + $shift}] [get_ports $port]
      } else {
        set_output_delay -clock $clock -$side [expr {$delay - $shift}] [get_ports $port]
      }
    }
    port_slacks
  }

  default {
    error "view timing: unknown mode $mode"
  }
}

puts $results "end"
close $results
file rename -force $::env(RESULTS).part $::env(RESULTS)
