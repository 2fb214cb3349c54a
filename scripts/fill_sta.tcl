read_db $::env(STA_DB)
# the slice by its timing view at a top, as sign-off times it
foreach library $::env(STA_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
read_spef $::env(STA_SPEF)

set out [open $::env(STA_OUT).part w]

# loaded nets without parasitics; a name that can't be found again counts as missing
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
puts $out "unannotated [llength $missing] [lrange $missing 0 4]"

source [file join [file dirname [info script]] capture_times.tcl]
check_capture_edges

# every endpoint's worst path
foreach side $::env(STA_SIDES) {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $out "end $side $clock [format %.4f [get_property $end slack]] $pin"
    set nets {}
    foreach point [get_property $end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        set name [get_full_name $net]
        if {[lindex $nets end] ne $name} {
          lappend nets $name
        }
      }
    }
    puts $out "path $side $pin $nets"
    puts $out "capture $side $pin [capture_times $end]"
  }
}

# clock trees: latest arrival at each register clock pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $name] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
      lappend times $late
    }
  }
  if {[llength $times]} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "tree %s %d %.4f %.4f %.4f" $name [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
  } else {
    puts $out "tree $name 0"
  }
}
puts $out done
close $out
file rename -force $::env(STA_OUT).part $::env(STA_OUT)
