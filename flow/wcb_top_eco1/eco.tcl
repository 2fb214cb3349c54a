# nets of the release 1.1 top that the patch netlist meets, found by query
# An instance goes by its register or cell name as the RTL gives it, without the suffix that synthesis appends
# after '$'.
set release_names {}
foreach inst [[ord::get_db_block] getInsts] {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} plain
  dict lappend release_names $plain $inst
}

proc release_cell {name {pin ""}} {
  set found {}
  if {[dict exists $::release_names $name]} {
    foreach inst [dict get $::release_names $name] {
      if {$pin eq "" || [$inst findITerm $pin] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "patch: $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {name pin} {
  set iterm [[release_cell $name $pin] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "patch: $name/$pin has no net"
  }
  return [$iterm getNet]
}

set patch_nets {}

# held copy on the release hold bits' data nets, peak registers beside it
# The copy takes each count from the net that feeds the release hold bit, after its hold delay cells, so that
# both registers of a port see the same data arrival.
dict set patch_nets clk {clock clk}
dict set patch_nets core_rst_n [list net [pin_net u_clear_cdc.clear_pulse RESET_B]]
dict set patch_nets scan_en [list net [pin_net u_snapshot_cdc.u_hold_gate.u_cell SCE]]

# The clear pulse reaches the slices and the counters through a buffer tree. The delayed clear takes it from the
# branch nearest the foot of the column that feeds no slice, so that the nets to the slices' stat_clear pins keep
# their wires.
proc clear_branches {net} {
  set branches {}
  set feeds_slice 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set feeds_slice 1
    } elseif {[string match *_buf_* [[$inst getMaster] getName]]} {
      lassign [clear_branches [[$inst findITerm X] getNet]] below below_feeds
      lappend branches {*}$below
      set feeds_slice [expr {$feeds_slice || $below_feeds}]
    }
  }
  if {!$feeds_slice} {
    lappend branches $net
  }
  return [list $branches $feeds_slice]
}
set clear_point {}
set clear_net ""
foreach net [lindex [clear_branches [pin_net u_clear_cdc.clear_pulse Q]] 0] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      if {$clear_net eq "" || $y < [lindex $clear_point 1]} {
        set clear_net $net
        set clear_point [list $x $y]
      }
    }
  }
}
if {$clear_net eq ""} {
  error "patch: the clear pulse has no branch that feeds no slice"
}
dict set patch_nets clear_pulse [list net $clear_net]
for {set index 0} {$index < 44} {incr index} {
  dict set patch_nets "stat_held\[$index\]" [list net [pin_net "u_snapshot_cdc.hold_data\[[expr {208 + $index}]\]" D]]
  set captured "u_snapshot_cdc.captured_data\[[expr {208 + $index}]\]"
  dict set patch_nets "held_captured\[$index\]" [list net [pin_net $captured Q]]
}

# clones of the two snapshot clock gates, on the same clock nets and enables
dict set patch_nets hold_gate_clk [list net [pin_net u_snapshot_cdc.u_hold_gate.u_cell CLK]]
dict set patch_nets load [list net [pin_net u_snapshot_cdc.u_hold_gate.u_cell GATE]]
dict set patch_nets capture_gate_clk [list net [pin_net u_snapshot_cdc.u_capture_gate.u_cell CLK]]
dict set patch_nets capture [list net [pin_net u_snapshot_cdc.u_capture_gate.u_cell GATE]]

# read decode from the bus-side registers
dict set patch_nets read_phase [list net [pin_net u_ahb_regs.read_phase Q]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set patch_nets "phase_word\[$bit\]" [list net [pin_net "u_ahb_regs.phase_word\[$bit\]" Q]]
}
dict set patch_nets core_ready_synced [list net [pin_net u_ahb_regs.u_core_ready_sync.q Q]]
dict set patch_nets snapshot_valid [list net [pin_net u_ahb_regs.snapshot_valid Q]]

# read data: the release's value of each low port bit now feeds the patch, which drives the port's buffer
for {set bit 0} {$bit < 11} {incr bit} {
  dict set patch_nets "base_rdata\[$bit\]" [list cut "ahb_rdata\[$bit\]"]
  dict set patch_nets "ahb_rdata\[$bit\]" [list port "ahb_rdata\[$bit\]"]
}

# places of the new registers
# Each bit of the held copy stands beside the release hold bit of its count, and each captured peak bit beside
# the captured held bit of the same slice and bit. The rest settle between the cells that they meet.
set register_anchors {}
set clock_references {}
set clock_ports {}
for {set index 0} {$index < 44} {incr index} {
  set hold_bit [release_cell "u_snapshot_cdc.hold_data\[[expr {208 + $index}]\]" Q]
  set captured_bit [release_cell "u_snapshot_cdc.captured_data\[[expr {208 + $index}]\]" Q]
  dict set register_anchors "split_held_copy\[$index\]" [centre $hold_bit]
  dict set register_anchors "u_snapshot_cdc.captured_data\[[expr {253 + $index}]\]" [centre $captured_bit]
  dict set clock_references "split_held_copy\[$index\]" $hold_bit
  dict set clock_ports [$hold_bit getName] "u_slice[expr {$index / 11}]/stat_held\[[expr {$index % 11}]\]"
}

dict set register_anchors split_clear $clear_point

# a cell that drives a read data port's buffer, or reads the release's value of that port, stands at the buffer
set read_drivers {}

proc register_anchor {inst} {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  if {[dict exists $::register_anchors $name]} {
    return [dict get $::register_anchors $name]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::read_anchors [$net getName]]} {
      dict set ::read_drivers $inst 1
      return [dict get $::read_anchors [$net getName]]
    }
  }
  return ""
}

# The bus-side registers that decode a read stand at the north edge, as do the new read data drivers, and their
# nets do not pull the rest of the read logic away from the captured registers at the foot of the column.
proc net_pulls {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::read_drivers $inst]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
      if {[regexp {^u_ahb_regs\.(phase_word|read_phase|snapshot_valid|u_core_ready_sync)} $name]} {
        return 0
      }
    }
  }
  return 1
}

# the release register whose clock a new clk flop's leaf aims at: the hold bit of its count for the held copy and
# the peak register, which read one another, and the first hold bit for the delayed clear
proc clock_target {inst} {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  if {[regexp {^split_(held_copy|peak)\[(\d+)\]$} $name -> kind index]} {
    return [dict get $::clock_references "split_held_copy\[$index\]"]
  }
  if {$name eq "split_clear"} {
    return [dict get $::clock_references "split_held_copy\[0\]"]
  }
  return ""
}

# the release register whose clock a new flop must not arrive after
proc clock_reference {inst} {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  if {[dict exists $::clock_references $name]} {
    return [dict get $::clock_references $name]
  }
  return ""
}
