# diodes at the slices' edges
# The slice's abstract carries no antenna areas, so the router cannot see the gates behind a slice input or
# the driver behind a slice output. Every net into a slice gets a diode beside the slice's pin, and every gate
# that a slice drives gets one beside it, before the global route.
source $flow_dir/lib/geometry.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]

proc add_diode {net x y} {
  set name "slice_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $diode setPlacementStatus PLACED
}

set diode_count 0
foreach slice [instances_of wcb_slice] {
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the pin, just outside the slice's edge
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y > [microns [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]]} {
        set y [expr {[microns [$slice_box yMax]] + 6.0}]
      } else {
        set y [expr {[microns [$slice_box yMin]] - 10.0}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net [microns $x] [microns $y]
      }
    }
  }
}
puts "slice diodes: $diode_count"

# a port buffer for the core reset
# The repairs before the route took the reset's port buffer out, so it is put back beside the pin and kept.
set reset_pin [[ord::get_db_block] findBTerm rst_n]
set reset_box [$reset_pin getBBox]
set reset_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net rst_n -buffer_name rst_n_port -net_name rst_n_port \
  -location [list [microns [$reset_box xMin]] [expr {[microns [$reset_box yMin]] - 12.0}]]]
set_dont_touch $reset_buffer

detailed_placement
check_placement
global_connect
