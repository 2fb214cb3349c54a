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

# a kept port buffer for every other input
# The repairs before the route take port buffers out or put hold and repair buffers beside them, which left
# ahb_wdata[0] driving two gates and hresetn three buffers in run r15. Each input with loads gets one buffer
# beside its pin, and the buffer and the net from the pin are kept from later repairs.
set port_buffers 0
set port_buffer_reach 30.0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || $name in {clk hclk rst_n scan_en} || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  set load [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [$load getLocation] load_x load_y
  set distance [expr {abs([microns $load_x] - $x) + abs([microns $load_y] - $y)}]
  # A buffer that repair moved away from the pin leaves a long net from the pin, which antenna repair may not
  # touch once the net is kept (ahb_addr[3] in run r16), so it gets a new buffer at the pin too.
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$load getMaster] getName]] && $distance < $port_buffer_reach} {
    set buffer [get_cells [$load getName]]
  } else {
    set plain [string map {[ _ ] {}} $name]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${plain}_port -net_name ${plain}_port \
      -location [list [expr {min(max($x, 1.0), [microns [[[ord::get_db_block] getDieArea] xMax]] - 4.0)}] \
        [expr {min(max($y, 4.0), [microns [[[ord::get_db_block] getDieArea] yMax]] - 8.0)}]]]
    incr port_buffers
  }
  set_dont_touch $buffer
  $net setDoNotTouch 1
}
puts "port buffers put back: $port_buffers"

# a port buffer and a delay chain at the root of the scan enable tree
# In shift, scan_en is timed from the mean clock arrival at the registers, and its tree reaches the flops nearest
# the port before their clock does. Delay cells between the port buffer and the tree delay every load alike, where
# hold repair would buffer each flop. The chain grows until the hold slack from the port keeps a margin at every
# corner loaded, measured here with scan_en's case analysis lifted and its shift budget of 0 ns.
set scan_enable_pin [[ord::get_db_block] findBTerm scan_en]
set scan_enable_box [$scan_enable_pin getBBox]
set scan_enable_x [microns [expr {([$scan_enable_box xMin] + [$scan_enable_box xMax]) / 2}]]
set scan_enable_y [expr {[microns [$scan_enable_box yMin]] - 12.0}]
set scan_enable_stage [insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port \
  -net_name scan_en_port -location [list $scan_enable_x $scan_enable_y]]
set scan_enable_chain [list $scan_enable_stage]

# The functional constraints cut scan_en's paths to the hclk registers, whose clock arrives earlier than clk's, so
# only the clk registers are measured. The input delay stays, since the case analysis hides it again afterwards.
proc scan_enable_hold {} {
  estimate_parasitics -placement
  set slacks {}
  foreach scene $::corners {
    set ends [find_timing_paths -from [get_ports scan_en] -to [all_registers -clock clk] -path_delay min -scenes $scene]
    lappend slacks [get_property [lindex $ends 0] slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set scan_enable_margin 0.2
set scan_enable_delays 0
set scan_enable_slack [scan_enable_hold]
puts [format "scan_en hold slack %.3f ns after the port buffer" $scan_enable_slack]
while {$scan_enable_slack < $scan_enable_margin} {
  if {[incr scan_enable_delays] > 8} {
    error "scan_en hold slack still [format %.3f $scan_enable_slack] ns after 8 delay cells"
  }
  set root_net [[[[ord::get_db_block] findInst [get_full_name $scan_enable_stage]] findITerm X] getNet]
  set scan_enable_stage [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$root_net getName] \
    -buffer_name scan_en_delay -net_name scan_en_delay \
    -location [list $scan_enable_x [expr {$scan_enable_y - 4.0 * $scan_enable_delays}]]]
  lappend scan_enable_chain $scan_enable_stage
  set scan_enable_slack [scan_enable_hold]
  puts [format "scan_en hold slack %.3f ns with %d delay cells" $scan_enable_slack $scan_enable_delays]
}
set_case_analysis 0 [get_ports scan_en]
foreach stage $scan_enable_chain {
  set_dont_touch $stage
}

detailed_placement
check_placement
global_connect
