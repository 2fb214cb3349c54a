set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# parasitics of a placed level
# Before routing, each level's wires are estimated from its placement and written as SPEF, so the flat session
# below reads placed and routed data alike. The SPEF takes its units from the first Liberty read.
if {[info exists ::env(PLACED_DB)]} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
  }
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_db $::env(PLACED_DB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  exit
}

set corner $::env(CORNER)
set slices $::env(SLICE_INSTANCES)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# both levels, linked from Liberty for timing alone
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier wcb_top

# The top's constraints set propagated clocks and reference pins once the tree is built.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(TOP_SDC)

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

source [file join [file dirname [info script]] capture_times.tcl]

# the driver of an output port, as the last point of the path inside the slice
proc boundary_point {end slice} {
  set found ""
  foreach point [get_property $end points] {
    if {[string match $slice/* [get_full_name [get_property $point pin]]]} {
      set found $point
    }
  }
  return $found
}

# the worst paths to each slice output's first 50 endpoints, with the pin where the capture clock path leaves the
# clock path of one of the slice's registers, in a session of its own
# After a thousand or so searches through the ports in one session, the points of a later search's paths could no
# longer be read (tools/README.rst). A search also drops the path objects of the one before it, so each search's
# paths are read out before the next.
if {[info exists ::env(PORT_PATHS)]} {
  set references [dict create]
  foreach clock_pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set slice [lindex [split [get_full_name $clock_pin] /] 0]
    if {$slice in $slices && ![dict exists $references $slice]} {
      dict set references $slice $clock_pin
    }
  }
  set paths_out [open $::env(PORT_PATHS).part w]
  foreach slice $slices {
    if {![dict exists $references $slice]} {
      puts "flat_timing: no register clock pin in $slice"
      exit 1
    }
    set reference [dict get $references $slice]
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set port [lindex [split [get_full_name $pin] /] end]
      foreach side {max min} {
        set found {}
        foreach one [find_timing_paths -through $pin -path_delay $side -group_path_count 50 -endpoint_path_count 1 \
          -unique_paths_to_endpoint] {
          set point [boundary_point $one $slice]
          lappend found [list [expr {$point eq "" ? "" : [get_property $point required]}] \
            [get_property $one endpoint_clock_pin]]
        }
        foreach item $found {
          lassign $item required capture_pin
          if {$required eq ""} {
            puts $paths_out "portpath $slice $port $side none none none"
          } elseif {$capture_pin eq ""} {
            puts $paths_out [format "portpath %s %s %s %.4f none none" $slice $port $side $required]
          } else {
            puts $paths_out [format "portpath %s %s %s %.4f %s %s" $slice $port $side $required \
              [get_full_name $capture_pin] [branch_pin $reference $capture_pin]]
          }
        }
        puts $paths_out "portpaths $slice $port $side [llength $found]"
      }
    }
  }
  puts $paths_out done
  close $paths_out
  file rename -force $::env(PORT_PATHS).part $::env(PORT_PATHS)
  exit
}

set results [open $::env(RESULTS) w]
puts $results "corner $corner"
puts $results "clock_tree $::clock_tree_built"

proc value {number} {
  if {$number eq ""} {
    return none
  }
  return [format %.4f $number]
}

# loaded nets without parasitics
# Tie cells and pins that drive nothing are left out, because no SPEF writer gives them a wire. A name that
# can't be found again counts as missing.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {*/L_[HL][IO]} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
puts $results "unannotated [llength $missing] [lrange $missing 0 4]"

# whole block
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts $results "summary setup_wns [value $setup_wns] setup_tns [value $setup_tns] hold_wns [value $hold_wns]"

# worst slack of a set of paths, or nothing where no path matches
# An empty object list would lift the restriction, so a selection that names nothing gives no slack at all.
proc worst {side selections} {
  set slack ""
  foreach selection $selections {
    foreach {option objects} $selection {
      if {![llength $objects]} {
        return ""
      }
    }
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1]
    foreach end $ends {
      set found [get_property $end slack]
      if {$slack eq "" || $found < $slack} {
        set slack $found
      }
    }
  }
  return $slack
}

# buses of the bus plan
set buses {}
lappend buses span [list \
  [list -from [get_ports {span_valid span_data*}]] \
  [list -to [get_ports span_ready]] \
  [list -from [get_cells u_span_queue.input_*] -to [get_cells u_span_queue.u_queue_*.u_macro]]]
set queue_side [get_cells {u_span_queue.* u_distributor.*}]
foreach slice $slices {
  set index [string index $slice end]
  lappend buses queue_to_feeder$index [list [list -from $queue_side -to [get_cells u_feeder$index.*]]]
  lappend buses op$index [list [list -through [get_pins $slice/op_*]]]
  lappend buses result$index [list [list -through [get_pins "$slice/res_valid $slice/res_data*"]]]
  lappend buses credit$index [list [list -through [get_pins $slice/res_credit]]]
  lappend buses status$index [list [list -through [get_pins $slice/stat_*]]]
}
lappend buses coverage [list \
  [list -from [get_ports cov_ready]] \
  [list -to [get_ports {cov_valid cov_data*}]] \
  [list -from [get_cells u_collector*] -to [get_cells u_cov_merge.*]]]
lappend buses take [list [list -from [get_cells u_cov_merge.*] -to [get_cells u_collector*]]]
lappend buses texture [list \
  [list -from [get_ports {tex_in_valid tex_in_data*}]] \
  [list -to [get_ports {tex_out_valid tex_out_data*}]] \
  [list -from [get_cells u_tex_pipe.west_*] -to [get_cells u_tex_pipe.east_*]]]
lappend buses ahb [list \
  [list -from [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]] \
  [list -to [get_ports {ahb_readyout ahb_resp ahb_rdata*}]]]
lappend buses snapshot [list \
  [list -from [get_cells u_snapshot_cdc.hold_data*] -to [get_cells u_snapshot_cdc.captured_data*]] \
  [list -from [get_cells u_clear_cdc.*] -through [get_pins u_slice*/stat_clear]]]
lappend buses reset [list [list -from [get_ports rst_n]] [list -through [get_pins u_slice*/rst_n]]]
lappend buses hresetn [list [list -from [get_ports hresetn]]]

foreach {bus selections} $buses {
  puts $results "bus $bus setup [value [worst max $selections]] hold [value [worst min $selections]]"
}

# mean clock arrival at each slice's registers
# Macros and clock gates are no sinks of the tree, as for the port budgets of the slice itself. Before the
# tree is built the clocks are ideal, and every register is clocked at 0.
set latency {}
foreach slice $slices {
  dict set latency $slice {}
}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice ni $slices} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  dict lappend latency $slice [expr {($early + $late) / 2.0}]
}
foreach slice $slices {
  set times [dict get $latency $slice]
  set mean ""
  if {!$::clock_tree_built} {
    set mean 0.0
  } elseif {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts $results "latency $slice [value $mean] [llength $times]"
}

# port budgets of the slice
# The slice's constraints are read in an interpreter of their own that records the delays and treats every
# other command as a no-op, so they are taken exactly as the slice was timed against them.
set reader [interp create]
$reader eval {
  set budgets {}
  set exempt {}
  set clock_period ""
  set uncertainty {setup 0.0 hold 0.0}
  proc unknown {args} {}
  proc source {args} {}
  proc get_ports {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
  proc get_clocks {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
  proc all_clocks {} { return * }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} {
    set ::clock_period [lindex $args [expr {[lsearch $args -period] + 1}]]
    foreach port [lindex $args end] {
      dict set ::exempt $port clock
    }
  }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex [lsearch -all -inline -not -glob $args -*] 0]
      }
    }
  }
  proc port_delay {direction arguments} {
    set sides {}
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -max - -min { lappend sides [string range $word 1 end] }
        -clock - -reference_pin - -clock_fall { incr index }
        default {
          if {[string is double -strict $word] || ![string match -* $word]} {
            lappend words $word
          }
        }
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    lassign $words delay ports
    foreach port $ports {
      foreach side $sides {
        dict set ::budgets $port $direction $side $delay
      }
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
  proc set_case_analysis {value ports} {
    foreach port $ports {
      dict set ::exempt $port case_analysis
    }
  }
  proc set_max_delay {args} {
    set from [lsearch $args -from]
    if {$from >= 0} {
      foreach port [lindex $args [expr {$from + 1}]] {
        dict set ::exempt $port max_delay
      }
    }
  }
}
set file [open $::env(SLICE_SDC)]
$reader eval [read $file]
close $file
set budgets [$reader eval {set budgets}]
set exempt [$reader eval {set exempt}]
puts $results "slice_sdc period [$reader eval {set clock_period}] [$reader eval {set uncertainty}]"
interp delete $reader

# the last delay that the constraints set on a port wins, as in the timer
proc budget {port direction side} {
  set delay none
  dict for {pattern entry} $::budgets {
    if {[string match $pattern $port] && [dict exists $entry $direction $side]} {
      set delay [dict get $entry $direction $side]
    }
  }
  return $delay
}

# the top's timing at every slice port
# An input gives the arrivals at the slice's own loads and an output the required times at its driver, so the
# whole wire of a net that crosses the edge is counted to the top. That is pessimistic by the slice's share.
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    set reason ""
    dict for {pattern why} $exempt {
      if {[string match $pattern $port]} {
        set reason $why
      }
    }
    if {$reason ne ""} {
      puts $results "port $slice $port $direction exempt $reason"
      continue
    }
    set times {}
    if {$direction eq "input"} {
      set arrivals {max {} min {}}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
          dict lappend arrivals max [get_property $leaf arrival_max]
          dict lappend arrivals min [get_property $leaf arrival_min]
        }
      }
      foreach side {max min} {
        set known [lsearch -all -inline -not [dict get $arrivals $side] {}]
        lappend times [value [expr {[llength $known] ? [tcl::mathfunc::$side {*}$known] : ""}]]
      }
    } else {
      set captures {}
      foreach side {max min} {
        set time ""
        set capture "none none none"
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
        if {[llength $ends]} {
          set point [boundary_point [lindex $ends 0] $slice]
          if {$point ne ""} {
            set time [get_property $point required]
          }
          set capture [capture_times [lindex $ends 0]]
        }
        lappend times [value $time]
        lappend captures "capture $slice $port $side $capture"
      }
    }
    puts $results "port $slice $port $direction [join $times] [budget $port $direction max] [budget $port $direction min]"
    if {$direction ne "input"} {
      puts $results [join $captures \n]
    }
  }
}

# every endpoint at the corner's side, setup at slow and hold at fast, for the bound between the fill's ends
write_endpoints $::env(ENDPOINTS) [dict get {slow max fast min} $corner]

# worst paths for the reader
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# scan enable
# The functional mode holds scan_en by case analysis, so it is timed last, as the shift constraints time it: both
# clocks at 40 ns and in phase, and the 0 to 10 ns budget of the scan ports from the mean arrival of clk.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set scan_enable {setup {} hold {}}
set scan_reference [at_mean_arrival clk]
foreach clock {clk hclk} {
  set_input_delay {*}$scan_reference -max 10.0 [get_ports scan_en]
  set_input_delay {*}$scan_reference -min 0.0 [get_ports scan_en]
  set selection [list [list -from [get_ports scan_en] -to [all_registers -clock $clock]]]
  dict lappend scan_enable setup [worst max $selection]
  dict lappend scan_enable hold [worst min $selection]
  report_checks -path_delay min_max -from [get_ports scan_en] -to [all_registers -clock $clock] >> $report
}
set found [dict map {side slacks} $scan_enable {lsearch -all -inline -not $slacks {}}]
puts $results "bus scan_en setup [value [tcl::mathfunc::min {*}[dict get $found setup]]] hold [value [tcl::mathfunc::min {*}[dict get $found hold]]]"
close $results
