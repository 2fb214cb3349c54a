set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNER)]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $::env(CORNER)]
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]

# libraries and layouts
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set_load $::env(OUTPUT_LOAD) [all_outputs]

set results [open $::env(RESULTS).part w]
puts $results "corner $corner"

# activity by pin and by net
# Names are matched without escapes and with a dot for each level of hierarchy, as the activity files write them.
set by_pin [dict create]
set by_net [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  lassign $line kind name density duty
  if {$kind eq "pin"} {
    dict set by_pin $name [list $density $duty]
  } elseif {$kind eq "net"} {
    dict set by_net $name [list $density $duty]
  } else {
    puts "power_points: unreadable activity line '$line'"
    exit 1
  }
}
close $stream

proc plain {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set pin_values [dict create]
set port_values [dict create]
set used 0
dict for {name value} $by_net {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  incr used
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set pin_values $pin $value
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set port_values $port $value
  }
}

# a pin's own record wins over its net's
foreach pin [get_pins -hierarchical *] {
  set name [plain $pin]
  if {[dict exists $by_pin $name]} {
    dict set pin_values $pin [dict get $by_pin $name]
    incr used
  }
}
foreach port [get_ports *] {
  set name [plain $port]
  if {[dict exists $by_pin $name]} {
    dict set port_values $port [dict get $by_pin $name]
    incr used
  }
}
puts $results "records [expr {[dict size $by_pin] + [dict size $by_net]}] matched $used"

# one command per value
set pin_groups [dict create]
dict for {pin value} $pin_values {
  dict lappend pin_groups $value $pin
}
dict for {value pins} $pin_groups {
  lassign $value density duty
  set_power_activity -pins $pins -density $density -duty $duty
}
set port_groups [dict create]
dict for {port value} $port_values {
  if {[get_property $port direction] eq "input"} {
    dict lappend port_groups $value $port
  }
}
dict for {value ports} $port_groups {
  lassign $value density duty
  set_power_activity -input_ports $ports -density $density -duty $duty
}

# signal pins of library cells that took no activity
set pins 0
set missing {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    if {![dict exists $pin_values $pin]} {
      lappend missing [get_full_name $pin]
    }
  }
}
puts $results "pins $pins without_activity [llength $missing] [lrange $missing 0 4]"

# nets without parasitics
# A net that only ties a cell's input or drives nothing has no wire in the extraction and is left out.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {*/L_[HL][IO]} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts $results "unannotated [llength $loaded] [lrange $loaded 0 4]"

# power of each leaf cell, before any clock is defined
# A clock of the constraints would give every pin of its network the clock's own activity and hide closed clock
# gates, so the clocks are read only afterwards, to sort the cells into groups.
set scene [sta::cmd_scene]
set cell_power [dict create]
foreach instance [get_cells *] {
  if {![get_property $instance is_hierarchical]} {
    dict set cell_power $instance [sta::instance_power $instance $scene]
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# groups: macros, then cells that drive a clock, then registers, then the rest
set clocked [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clocked [get_cells -of_objects $pin] 1
  }
}
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers $instance 1
}
set sums [dict create]
foreach group {macro clock sequential combinational total} {
  dict set sums $group {0.0 0.0 0.0 0.0}
}
proc add {sums group values} {
  set sum {}
  foreach old [dict get $sums $group] value $values {
    lappend sum [expr {$old + $value}]
  }
  dict set sums $group $sum
  return $sums
}
dict for {instance values} $cell_power {
  set name [get_full_name $instance]
  if {$name in $blocks} {
    puts $results "block $name [join $values { }]"
    continue
  }
  if {[get_property $instance ref_name] in $memories} {
    set group macro
  } elseif {[dict exists $clocked $instance]} {
    set group clock
  } elseif {[dict exists $registers $instance]} {
    set group sequential
  } else {
    set group combinational
  }
  set sums [add $sums $group $values]
  set sums [add $sums total $values]
}
dict for {group values} $sums {
  puts $results "group $group [join $values { }]"
}
foreach clock [all_clocks] {
  puts $results "clock [get_full_name $clock] [get_property $clock period]"
}
puts $results done
close $results
file rename -force $::env(RESULTS).part $::env(RESULTS)
