# nets of the release 1.1 top that the patch netlist meets, found by query
# An instance goes by its register or cell name as the RTL gives it, with or without the suffix that synthesis
# appends after '$'.
proc pin_net {name pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: $name matches [llength $found] instances"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $name/$pin has no net"
  }
  return [$iterm getNet]
}

set patch_nets {}

# peak registers beside the snapshot source
dict set patch_nets clk {clock clk}
dict set patch_nets core_rst_n [list net [pin_net u_clear_cdc.clear_pulse RESET_B]]
dict set patch_nets scan_en [list net [pin_net u_snapshot_cdc.u_hold_gate.u_cell SCE]]
dict set patch_nets clear_pulse [list net [pin_net u_clear_cdc.clear_pulse Q]]
for {set slice 0} {$slice < 4} {incr slice} {
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set patch_nets "stat_held\[[expr {$slice * 11 + $bit}]\]" [list net [pin_net u_slice$slice "stat_held\[$bit\]"]]
  }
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

# read data: the release driver of each low port bit now feeds the patch, which drives the port
for {set bit 0} {$bit < 11} {incr bit} {
  dict set patch_nets "base_rdata\[$bit\]" [list cut "ahb_rdata\[$bit\]"]
  dict set patch_nets "ahb_rdata\[$bit\]" [list port "ahb_rdata\[$bit\]"]
}

# places of the new registers
# The rows beside the slices' count pins are full, so every new register stands at the foot of the column,
# where the rows below the queue macros have the most free room of the die and the captured register already
# stands. Each slice's peak and hold bits take a place of their own there, west to east in slice order.
set captured_points {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_snapshot_cdc\.captured_data\\\[(\d+)\\\]} [$inst getName] -> bit] && $bit >= 208 && $bit < 252} {
    lappend captured_points [centre $inst]
  }
}
set captured_anchor [list [expr {[tcl::mathop::+ {*}[lmap point $captured_points {lindex $point 0}]] / [llength $captured_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $captured_points {lindex $point 1}]] / [llength $captured_points]}]]
set west [[[ord::get_db_block] findInst u_slice1] getBBox]
set east [[[ord::get_db_block] findInst u_slice2] getBBox]
set register_anchors {}
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {[$west xMax] + ([$east xMin] - [$west xMax]) * (2 * $slice + 1) / 8}]
  dict set register_anchors $slice [list $x [expr {[$west yMin] + [dbu 60]}]]
}

proc register_anchor {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^split_peak\[(\d+)\]} $name -> bit]} {
    return [dict get $::register_anchors [expr {$bit / 11}]]
  }
  if {[regexp {^u_snapshot_cdc\.hold_data\[(\d+)\]} $name -> bit]} {
    return [dict get $::register_anchors [expr {($bit - 253) / 11}]]
  }
  if {[regexp {^u_snapshot_cdc\.captured_data\[(\d+)\]} $name -> bit]} {
    return $::captured_anchor
  }
  return ""
}
