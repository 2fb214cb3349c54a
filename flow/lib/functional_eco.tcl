source [file join [file dirname [info script]] kit.tcl]
set block_start $::env(BUILD_ROOT)/$eco_start_level/$eco_start_stage.odb
read_db $block_start
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
spread_wire_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers
lassign [split $signal_layers -] bottom_layer top_layer
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
  set extract_options $::env(EXTRACT_OPTIONS)
}
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed layout at each corner, as the release's routed repair reads them
proc read_routed_parasitics {stage} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rules {*}$::extract_options
  write_spef $::build/${stage}_typ.spef
  set channel [open $::build/${stage}_typ.spef]
  set text [read $channel]
  close $channel
  foreach name $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    set channel [open $::build/${stage}_$name.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $name $::build/${stage}_$name.spef
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_slacks {inst} {
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/D"]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# worst paths of the start, on its own extracted wires
foreach name $corners {
  read_spef -corner $name $::env(BUILD_ROOT)/$eco_start_level/${eco_start_stage}_$name.spef
}
report_progress "release start"
report_stage eco_start

# every start cell stays where it is and as it is
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
set placed_at {}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [llength [$net getITerms]]
}

# pins of every routed net, so that a route takes up only the wires of nets whose pins change
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc remember_pins {} {
  set ::routed_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::routed_pins [$net getName] [net_pins $net]
    }
  }
}
remember_pins

global_route -start_incremental

# patch cells and the release nets that they meet
source $build/patch/patch_cells.tcl
source $flow_dir/$design/eco.tcl

# hold at the release registers that new flops keep pace with, as the start has it, and the slice port budget's
# hold margin of release 1.1 at the port that feeds them
set start_hold {}
foreach reference [dict values $clock_references] {
  dict set start_hold [$reference getName] [lindex [pin_slacks $reference] 0]
}
set port_margins {}
set channel [open $::env(ECO_PORT_MARGINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(u_slice\d+) (\S+) output \S+ (\S+)$} $line -> slice port hold]} {
    dict set port_margins "$slice/$port" $hold
  }
}
close $channel
dict for {reference port} $clock_ports {
  if {![dict exists $port_margins $port]} {
    error "patch: no release budget margin for $port in $::env(ECO_PORT_MARGINS)"
  }
}
set patch_clocks {}
set patch_names {}
set port_bases {}
set read_anchors {}
set new_cells {}
set new_net_names {}
proc patch_net {name} {
  global block patch_nets new_net_names eco_prefix
  if {[dict exists $patch_nets $name]} {
    lassign [dict get $patch_nets $name] kind target
    switch -- $kind {
      net {
        return $target
      }
      port - cut {
        # The port's buffer keeps driving the port. Its input moves to a new net that the patch drives, and the
        # patch reads the release's value from the net that fed the buffer.
        set port_net [[$block findBTerm $target] getNet]
        set fed [$block findNet [escaped "${eco_prefix}_port_$target"]]
        if {$fed eq "NULL"} {
          set drivers [lmap iterm [$port_net getITerms] {
            set start [dict exists $::start_cells [[$iterm getInst] getName]]
            expr {[$iterm isOutputSignal] && $start ? $iterm : [continue]}
          }]
          if {[llength $drivers] != 1} {
            error "patch: port $target has [llength $drivers] drivers"
          }
          set buffer [[lindex $drivers 0] getInst]
          set input [$buffer findITerm A]
          if {![string match *_buf_* [[$buffer getMaster] getName]] || $input eq "NULL"} {
            error "patch: port $target is not driven by a buffer"
          }
          set fed [odb::dbNet_create $block [escaped "${eco_prefix}_port_$target"]]
          set base [$input getNet]
          $buffer setDoNotTouch 0
          $input disconnect
          $input connect $fed
          $buffer setDoNotTouch 1
          dict set ::port_bases $target $base
          dict set ::read_anchors [$fed getName] [centre $buffer]
          dict set ::read_anchors [$base getName] [centre $buffer]
        }
        return [expr {$kind eq "port" ? $fed : [dict get $::port_bases $target]}]
      }
      clock {
        set net [$block findNet [escaped "${eco_prefix}_$name"]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [escaped "${eco_prefix}_$name"]]
          dict set ::patch_clocks [$net getName] $target
        }
        return $net
      }
    }
    error "patch: unknown kind $kind for $name"
  }
  set net_name [escaped [expr {[string match {_*_} $name] ? "${eco_prefix}_net[string trim $name _]" : $name}]]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {[dict exists $::start_nets $net_name]} {
      error "patch: net $net_name exists in the start"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  return $net
}

foreach cell $patch_cells {
  lassign $cell name master_name connections
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  set inst_name [escaped [expr {[string match {_*_} $name] ? "${eco_prefix}_cell[string trim $name _]" : $name}]]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "patch: instance $inst_name exists in the start"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  dict set patch_names [$inst getName] 1
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect [patch_net scan_en]
  }
}
puts "patch: [llength $new_cells] cells"

# a first place for each new cell: the centre of the start cells and ports that it meets, then of its
# neighbours, until the cells that meet only new cells settle
# A net that a slice drives does not pull: its pin stands far off at the slice's edge, and the release's registers
# that read it stand anywhere along the way, so the new registers' places decide. Nets that the level names in
# net_pulls pull only a cell that has nothing else to go by.
proc fixed_points {inst {weak 0}} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set block_pins [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] ? $other : [continue]}}]
    if {[llength $block_pins] || (!$weak && ![net_pulls $net])} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $::start_cells [$neighbour getName]]} {
        lappend points [centre $neighbour]
      } elseif {[dict exists $::placed $neighbour]} {
        lappend points [dict get $::placed $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
set placed {}
set anchored {}
foreach inst $new_cells {
  set point [register_anchor $inst]
  if {$point ne ""} {
    dict set placed $inst $point
    dict set anchored $inst 1
  }
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored $inst]} {
      continue
    }
    set points [fixed_points $inst]
    if {![llength $points] && $round >= 6} {
      set points [fixed_points $inst 1]
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set placed $inst [list $x $y]
    }
  }
}
dict for {inst point} $placed {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# one buffer from the release net for each patch input with many loads
set isolation 0
foreach port [dict keys $patch_nets] {
  lassign [dict get $patch_nets $port] kind net
  if {$kind ne "net"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[dict exists $start_cells [[$iterm getInst] getName]] ? [continue] : $iterm}
  }]
  if {[llength $loads] <= $eco_isolation_loads} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_buffer] "${eco_prefix}_input_buffer_$isolation"]
  set output [odb::dbNet_create $block "${eco_prefix}_input_$isolation"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set points [lmap iterm $loads {centre [$iterm getInst]}]
  $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts "patch: [$net getName] feeds [llength $loads] new loads through [$buffer getName]"
  incr isolation
}

# legal places in free rows around the locked start cells
# New cells keep clear of the lowest wires of clock nets, which the held route never moves, so that no pin of a new
# cell lies under one of them.
proc guarded_placement {} {
  set block [ord::get_db_block]
  set guard [dbu $::eco_guard]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set guards {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::held_release_layers} {
        continue
      }
      lappend guards [odb::dbBlockage_create $block [expr {[$shape xMin] - $guard}] [$shape yMin] \
        [expr {[$shape xMax] + $guard}] [$shape yMax]]
    }
  }
  # new cells that stand where a route has them keep their places; only those added or resized since move
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed_at $name] && [dict get $::placed_at $name] eq [list [$inst getLocation] \
        [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $guards {
    odb::dbBlockage_destroy $blockage
  }
  puts "placement: [llength $guards] clock wires kept clear"
}

set_placement_padding -global -left 0 -right 0
guarded_placement
foreach inst $new_cells {
  dict set placed_at [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock leaves of the new flops
# Sinks are grouped by place, at most eco_leaf_size to a leaf buffer and no further apart than eco_leaf_span. The
# leaves of a patch clock hang on the nearest release nets of that clock that drive leaf buffers and have fanout
# to spare, at most eco_branch_leaves to a net. A leaf whose flops have a release register to keep pace with hangs
# where its clock arrives no later than that register's. A clone gate's output drives a root buffer, which drives
# its leaves.
proc sink_groups {sinks size span} {
  set limit [dbu $span]
  set order [lsort -integer -index 2 [lmap iterm $sinks {list $iterm {*}[centre [$iterm getInst]]}]]
  set bands {}
  set band {}
  foreach item $order {
    if {[llength $band] && [lindex $item 2] - [lindex $band 0 2] > $limit} {
      lappend bands $band
      set band {}
    }
    lappend band $item
  }
  if {[llength $band]} {
    lappend bands $band
  }
  set groups {}
  foreach band $bands {
    set group {}
    foreach item [lsort -integer -index 1 $band] {
      if {[llength $group] == $size || ([llength $group] && [lindex $item 1] - [lindex $group 0 1] > $limit)} {
        lappend groups [lmap member $group {lindex $member 0}]
        set group {}
      }
      lappend group $item
    }
    if {[llength $group]} {
      lappend groups [lmap member $group {lindex $member 0}]
    }
  }
  return $groups
}

proc clock_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_min_rise]
}

proc make_leaves {net prefix} {
  global block db eco_leaf_buffer eco_leaf_size eco_leaf_span
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaves {}
  set index 0
  foreach group [sink_groups $sinks $eco_leaf_size $eco_leaf_span] {
    set leaf [odb::dbInst_create $block [$db findMaster $eco_leaf_buffer] "${prefix}_leaf_$index"]
    set leaf_net [odb::dbNet_create $block "${prefix}_leaf_net_$index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    set points {}
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
      lappend points [centre [$iterm getInst]]
    }
    $leaf setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    set references {}
    set lead 0.0
    foreach iterm $group {
      set reference [clock_target [$iterm getInst]]
      if {$reference ne ""} {
        lappend references [clock_arrival [$reference findITerm CLK]]
      }
      if {[clock_reference [$iterm getInst]] ne ""} {
        set lead $::eco_leaf_lead
      }
    }
    if {[llength $references]} {
      dict set ::leaf_targets $leaf [expr {[tcl::mathfunc::min {*}$references] - $lead}]
    }
    incr index
  }
  return $leaves
}

set clock_cells {}
set leaf_targets {}
dict for {net_name clock} $patch_clocks {
  set net [$block findNet $net_name]
  set leaves [make_leaves $net "${eco_prefix}_$clock"]
  lappend clock_cells {*}$leaves
  # branches that drive only buffers, nearest first
  set branches {}
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || ![string match "clknet_*_$clock" [$candidate getName]]} {
      continue
    }
    set fanout 0
    set buffers_only 1
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
        if {![string match *_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
    }
    if {$buffers_only && $fanout < $eco_leaf_size} {
      set driver [lindex [lmap iterm [$candidate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set spare [expr {min($eco_leaf_size - $fanout, $eco_branch_leaves)}]
      lappend branches [list $candidate $spare [clock_arrival $driver]]
    }
  }
  # the net named for this clock comes first, whatever its distance
  if {[dict exists $eco_clock_branches $clock]} {
    set preferred [pin_net {*}[dict get $eco_clock_branches $clock]]
    set fanout [llength [lmap iterm [$preferred getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set driver [lindex [lmap iterm [$preferred getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set branches [linsert $branches 0 [list $preferred [expr {$eco_leaf_size - $fanout - $eco_clock_reserve}] \
      [clock_arrival $driver]]]
  }
  foreach leaf $leaves {
    lassign [centre $leaf] x y
    # A leaf with a target takes the nearest branch at which its flops' clock, estimated from the branch's
    # arrival, the leaf's delay and the wire to it, comes within eco_leaf_window before the target less
    # eco_leaf_lead; failing that, the nearest that comes before it at all.
    set latest ""
    set earliest ""
    if {[dict exists $leaf_targets $leaf]} {
      set latest [dict get $leaf_targets $leaf]
      set earliest [expr {$latest - $eco_leaf_window}]
    }
    set best ""
    set best_distance 0
    set best_estimate 0
    for {set pass 0} {$pass < 3 && $best eq ""} {incr pass} {
      for {set index 0} {$index < [llength $branches]} {incr index} {
        lassign [lindex $branches $index] candidate spare arrival
        if {$spare <= 0} {
          continue
        }
        if {$index == 0 && [dict exists $eco_clock_branches $clock]} {
          set best 0
          set best_distance 0
          break
        }
        foreach iterm [$candidate getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          lassign [centre [$iterm getInst]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          set estimate [expr {$arrival + $eco_tap_delay + $eco_leaf_delay + $eco_wire_delay * [microns $distance]}]
          if {$latest ne "" && $pass < 2 && ($estimate > $latest || ($pass == 0 && $estimate < $earliest))} {
            continue
          }
          if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
            set best_estimate $estimate
          }
        }
      }
    }
    if {$best eq ""} {
      error "patch: no branch of $clock with fanout to spare"
    }
    lassign [lindex $branches $best] candidate spare arrival
    [$leaf findITerm A] connect $candidate
    lset branches $best [list $candidate [expr {$spare - 1}] $arrival]
    set target [expr {[dict exists $leaf_targets $leaf] ? [format "%.3f" [dict get $leaf_targets $leaf]] : "none"}]
    puts [format "patch: %s on %s, %.0f um from its driver, branch arrival %.3f ns, estimate %.3f, target %s" \
      [$leaf getName] [$candidate getName] [microns $best_distance] $arrival $best_estimate $target]
  }
  odb::dbNet_destroy $net
}

foreach inst $new_cells {
  if {[$inst getMaster] ne [$db findMaster $clock_gate_master]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set root_name "[string map {.u_cell {}} [$inst getName]]_root"
  set leaves [make_leaves $gated [string map {. _} $root_name]]
  set root [odb::dbInst_create $block [$db findMaster $eco_root_buffer] [string map {. _} $root_name]]
  [$root findITerm A] connect $gated
  set root_net [odb::dbNet_create $block "[string map {. _} $root_name]_net"]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $root_net
  }
  lassign [centre $inst] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend clock_cells {*}$leaves $root
}
# A release clock net that new pins join gets one tap buffer beside its driver, which drives them all, so that the
# release's own sinks on that net see one more input pin and no long wire.
set taps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $start_nets [$net getName]]} {
    continue
  }
  set joined [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  if {![llength $joined]} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set tap [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] "${eco_prefix}_clock_tap_$taps"]
  set tapped [odb::dbNet_create $block "${eco_prefix}_clock_tap_net_$taps"]
  $tapped setSigType CLOCK
  foreach iterm $joined {
    $iterm disconnect
    $iterm connect $tapped
  }
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tapped
  $tap setLocation {*}[centre $driver]
  $tap setPlacementStatus PLACED
  lappend clock_cells $tap
  incr taps
}
lappend new_cells {*}$clock_cells
puts "patch: [llength $clock_cells] clock buffers, $taps of them taps on release clock nets"

# scan: the new flops of each clock go into one chain of that clock, in a path from the nearest chain flop
# the next scan input after a net, directly or through buffers and delay cells
proc next_link {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "scan_in" && [[[$iterm getInst] getMaster] isBlock])} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set link [next_link [$output getNet] [expr {$depth + 1}]]
          if {$link ne ""} {
            return $link
          }
        }
      }
    }
  }
  return ""
}

proc chain_members {scan_in} {
  set members {}
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  while {1} {
    set link [next_link $net]
    if {$link eq ""} {
      break
    }
    set inst [$link getInst]
    lappend members $inst
    set output [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "scan_out" : "Q"}]]
    set net [$output getNet]
  }
  if {[llength $members] < 2} {
    error "chain_members: the chain of $scan_in has [llength $members] members"
  }
  return $members
}

# the clock port above a clock net, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock_port: [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock_port: [$driver getName] is neither a buffer nor a clock gate"
    }
    set net [$input getNet]
  }
  error "clock_port: no port above [$net getName]"
}

foreach {clock scan_in} $eco_chains {
  set flops {}
  foreach inst $new_cells {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    continue
  }
  set members [chain_members $scan_in]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [centre $inst] 0}]] / [llength $flops]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [centre $inst] 1}]] / [llength $flops]}]
  set best ""
  foreach member $members {
    if {[[$member getMaster] isBlock]} {
      continue
    }
    set input_net [[$member findITerm SCD] getNet]
    set direct 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    lassign [centre $member] member_x member_y
    set distance [expr {abs($member_x - $centre_x) + abs($member_y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no direct link on the chain of $scan_in"
  }
  # nearest neighbour path through the new flops from the chain's link
  set order {}
  set left $flops
  lassign [centre $best] x y
  while {[llength $left]} {
    set pick 0
    set pick_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$pick_distance eq "" || $distance < $pick_distance} {
        set pick $index
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    lappend order $inst
    lassign [centre $inst] x y
    set left [lreplace $left $pick $pick]
  }
  set input [$best findITerm SCD]
  set net [$input getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set kept [$best isDoNotTouch]
  $best setDoNotTouch 0
  $input disconnect
  $input connect $net
  $best setDoNotTouch $kept
  puts "scan: [llength $order] flops of $clock into the chain of $scan_in ([llength $members] members) before [$best getName]"
}

# legal places for the clock and scan cells, with the rest where the first legalization put them
guarded_placement
check_placement -verbose
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "patch: [$inst getName] is not placed"
  }
}
set channel [open $build/eco_cells.txt w]
foreach inst $new_cells {
  puts $channel [$inst getName]
}
close $channel
report_progress "eco placed"
set spread {}
foreach inst $new_cells {
  regsub {\\\[.*|_leaf.*|_root.*|[0-9]+$} [$inst getName] {} group
  lassign [centre $inst] x y
  dict lappend spread $group [list [microns $x] [microns $y]]
}
dict for {group points} $spread {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  puts [format "placed %-40s %4d cells, x %7.1f to %7.1f, y %7.1f to %7.1f" $group [llength $points] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# nets that the repair may change: those of new cells, and no other
proc touched_nets {} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

set held_nets {}
proc hold_start_nets {} {
  set touched [touched_nets]
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set ::held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::start_nets [$net getName]] && ![dict exists $touched [$net getName]]
        && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  return [llength $::held_nets]
}

# new nets routed, with the wires of every touched start net taken up first

# wiring of the named nets from a DEF file, put into the block as the file gives it
proc import_wiring {path names} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  set channel [open $path]
  while {[gets $channel line] >= 0 && ![string match "NETS *" $line]} {}
  set entry {}
  set count 0
  while {[gets $channel line] >= 0 && ![string match "END NETS*" $line]} {
    lappend entry {*}[regexp -all -inline {\S+} $line]
    if {[lindex $entry end] ne ";"} {
      continue
    }
    set name [lindex $entry 1]
    if {[dict exists $names $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "import_wiring: net $name is missing or already wired"
      }
      set rule ""
      set at [lsearch -exact $entry NONDEFAULTRULE]
      if {$at >= 0} {
        set rule [$block findNonDefaultRule [lindex $entry [expr {$at + 1}]]]
      }
      set at [lsearch -regexp $entry {^(ROUTED|FIXED|COVER)$}]
      if {$at < 0} {
        error "import_wiring: net $name has no wiring in $path"
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      set index [expr {$at + 1}]
      set x 0
      set y 0
      while {[lindex $entry $index] ni {; +}} {
        set layer [$tech findLayer [lindex $entry $index]]
        incr index
        if {[lindex $entry $index] eq "TAPER" || $rule eq ""} {
          $encoder newPath $layer ROUTED
        } else {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
        if {[lindex $entry $index] eq "TAPER"} {
          incr index
        }
        while {[lindex $entry $index] ni {NEW ; +}} {
          set token [lindex $entry $index]
          if {$token eq "("} {
            lassign [lrange $entry [expr {$index + 1}] [expr {$index + 3}]] next_x next_y close
            if {$close ne ")"} {
              error "import_wiring: net $name: a point with an extension or a bad point at token $index"
            }
            set x [expr {$next_x eq "*" ? $x : $next_x}]
            set y [expr {$next_y eq "*" ? $y : $next_y}]
            $encoder addPoint $x $y
            incr index 4
          } elseif {$token eq "RECT"} {
            lassign [lrange $entry [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
          } else {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } else {
              set via [$block findVia $token]
              if {$via eq "NULL"} {
                error "import_wiring: net $name: unknown via or keyword $token"
              }
              $encoder addVia $via
            }
            incr index
          }
        }
        if {[lindex $entry $index] eq "NEW"} {
          incr index
        }
      }
      $encoder end
      incr count
    }
    set entry {}
  }
  close $channel
  if {$count != [dict size $names]} {
    error "import_wiring: $count of [dict size $names] nets found in $path"
  }
  return $count
}

# violations of a held route that touch a routed net
# A held net's wire stands as special wiring there, which the router does not merge with the pins that it meets,
# so a held net alone can read as short of minimum area where its via meets a pin.
proc routed_violations {report names released_file} {
  set channel [open $released_file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set names $name 1
  }
  close $channel
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count 0
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set sources [regexp -all -inline {net:\S+} $violation]
    set routed [llength [regexp -all -inline {(?:inst|obs|blockage|pin):\S+} $violation]]
    foreach source $sources {
      if {[dict exists $names [string range $source 4 end]]} {
        incr routed
      }
    }
    if {$routed || ![llength $sources]} {
      incr count
    }
  }
  return $count
}

# the changed nets routed in a session of their own, with every other wire held, then taken back in
# The router otherwise moves wires of unchanged nets beside the new ones while it clears its violations.
proc held_detailed_route {stage names {depth 0}} {
  set base $::build/${stage}_held
  set channel [open $base.nets w]
  puts $channel [join [dict keys $names] \n]
  close $channel
  write_def $base.in.def
  set ::env(HELD_DEF_IN) $base.in.def
  set ::env(HELD_NETS) $base.nets
  set ::env(HELD_DEF_OUT) $base.out.def
  set ::env(HELD_DRC) $base.drc.rpt
  set ::env(HELD_CONGESTION) $base.congestion.rpt
  set ::env(HELD_RELEASED) $base.released
  # A pin that the held wires still shut in stops the route, and a spot that they leave too tight keeps a
  # violation: then the held wires near pins are released wider, and last the plain route takes the round.
  set held 0
  foreach halo $::held_release_halos {
    set ::env(HELD_RELEASE_HALO) $halo
    if {[catch {exec {*}$::env(HELD_ROUTE_RUN) > $base.log 2>@1}]} {
      puts "$stage: the held route stopped with held wires released within $halo um of pins, see $base.log"
      continue
    }
    set violations [routed_violations $base.drc.rpt $names $base.released]
    puts "$stage: the held route left $violations violations on routed nets with held wires released within $halo um\
      of pins"
    if {!$violations} {
      set held 1
      break
    }
  }
  if {!$held} {
    file delete $base.in.def
    detailed_route -output_drc $::build/${stage}_drc.rpt -bottom_routing_layer $::bottom_layer \
      -top_routing_layer $::top_layer -verbose 1
    return
  }
  set channel [open $base.released]
  set released [split [string trim [read $channel]] \n]
  close $channel
  foreach name $released {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set names $name 1
  }
  set channel [open $base.nets w]
  puts $channel [join [dict keys $names] \n]
  close $channel
  puts "$stage: [llength $released] release wires over the pins of changed nets routed again"
  puts "$stage: [import_wiring $base.out.def $names] nets wired by the held route"
  write_def $base.check.def
  exec python3 scripts/def_wiring_match.py --expected $base.out.def --actual $base.check.def --nets $base.nets >@ stdout
  file delete $base.in.def $base.check.def

  # nets that the rules checker still faults on the whole layout are routed again on their own
  drt::check_drc -output_file $::build/${stage}_drc.rpt -fixed_pairs off
  set channel [open $::build/${stage}_drc.rpt]
  set faulted {}
  foreach source [regexp -all -inline {net:\S+} [read $channel]] {
    dict set faulted [string range $source 4 end] 1
  }
  close $channel
  if {[dict size $faulted] && $depth < 2} {
    puts "$stage: [dict size $faulted] nets faulted after the held route are routed again"
    foreach name [dict keys $faulted] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    held_detailed_route ${stage}_again $faulted [expr {$depth + 1}]
    file copy -force $::build/${stage}_again_drc.rpt $::build/${stage}_drc.rpt
  }
}

proc route_touched {stage {detail 1}} {
  set changed 0
  set rerouted 0
  set ::changed_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::routed_pins $name] && [dict get $::routed_pins $name] eq [net_pins $net]} {
      set moved 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::start_cells [$inst getName]] && [dict exists $::placed_at [$inst getName]]
            && [dict get $::placed_at [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
          set moved 1
        }
      }
      if {!$moved} {
        continue
      }
    }
    incr changed
    dict set ::changed_nets $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$stage: $changed nets changed, $rerouted wires taken up"
  global_route -end_incremental -congestion_report_file $::build/${stage}_congestion.rpt
  estimate_parasitics -global_routing
  report_progress "$stage global route"
  report_stage ${stage}_groute
  report_pace ${stage}_groute
  report_inventory ${stage}_groute
  if {!$detail} {
    return
  }
  if {$::eco_held_route} {
    held_detailed_route $stage $::changed_nets
  } else {
    detailed_route -output_drc $::build/${stage}_drc.rpt -bottom_routing_layer $::bottom_layer \
      -top_routing_layer $::top_layer -verbose 1
  }
  read_routed_parasitics $stage
  report_progress "$stage routed"
  report_stage ${stage}_routed
  report_pace ${stage}_routed
  report_inventory ${stage}_routed
  remember_pins
  remember_places
}

proc remember_places {} {
  set ::placed_at {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set ::placed_at [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
}

# hold of each new flop and of the release register that it keeps pace with, on the same data net
# Both take their data from one net, so the slice port keeps its hold budget as long as neither register's hold
# slack falls below the release register's at the start by more than the port's budget margin in release 1.1.
# Rerouting the data net can take some from the release register too.
proc pace_slacks {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      continue
    }
    set reference [clock_reference $inst]
    if {$reference eq ""} {
      continue
    }
    lappend rows [list $inst $reference {*}[pin_slacks $inst] {*}[pin_slacks $reference]]
  }
  return $rows
}

# the hold slack below which a register of the pair takes the port past its budget, less eco_pace_lead
proc pace_floor {reference} {
  set name [$reference getName]
  return [expr {[dict get $::start_hold $name] - [dict get $::port_margins [dict get $::clock_ports $name]] \
    + $::eco_pace_lead}]
}

proc report_pace {stage} {
  set worst ""
  foreach row [pace_slacks] {
    lassign $row inst reference hold setup release_hold release_setup
    set floor [pace_floor $reference]
    set lead [expr {min($hold, $release_hold) - $floor}]
    puts [format "pace %s %-28s hold %+.3f release %+.3f floor %+.3f lead %+.3f setup %+.3f release %+.3f" $stage \
      [string map {\\ {}} [$inst getName]] $hold $release_hold $floor $lead $setup $release_setup]
    if {$worst eq "" || $lead < $worst} {
      set worst $lead
    }
  }
  set short [llength [lmap row [pace_slacks] {
    lassign $row inst reference hold setup release_hold release_setup
    expr {$hold < [pace_floor $reference] || $release_hold < [pace_floor $reference] ? 1 : [continue]}
  }]]
  puts [format "pace %s worst hold lead %+.3f ns, %d pairs short of it" $stage $worst $short]
}

# a delay cell in front of each of the two registers whose hold slack falls short of the start's
proc delay_input {inst} {
  global block db eco_prefix eco_delay_cell new_cells
  set count [llength [lmap cell $new_cells {
    expr {[string match "${eco_prefix}_pace_delay_*" [$cell getName]] ? 1 : [continue]}
  }]]
  set input [$inst findITerm D]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [$db findMaster $eco_delay_cell] "${eco_prefix}_pace_delay_$count"]
  set delayed [odb::dbNet_create $block "${eco_prefix}_pace_delay_net_$count"]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $delayed
  $inst setDoNotTouch $kept
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $cell setLocation {*}[centre $inst]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
}

proc delay_short_pace {} {
  set count 0
  foreach row [pace_slacks] {
    lassign $row inst reference hold setup release_hold release_setup
    set floor [pace_floor $reference]
    foreach register [list $inst $reference] slack [list $hold $release_hold] {
      if {$slack < $floor} {
        delay_input $register
        incr count
      }
    }
  }
  puts "pace: $count delay cells"
  return $count
}

# the ECO's cells by kind: patch netlist, isolation buffers, clock buffers, delay cells in front of the held copy,
# and the buffers that repair added, by the pins that they drive or the register that they follow
proc buffer_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::patch_names [$inst getName]] || [dict exists $::start_cells [$inst getName]]
        || ![string match *_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $inst
    }
    set inst $driver
  }
  return $inst
}

# the pins that a buffer drives, through any buffers after it
proc buffer_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match *_buf_* [[$load getMaster] getName]] && ![dict exists $::start_cells [$load getName]]} {
      lappend sinks {*}[buffer_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# a buffer on the way from the read logic at the foot of the column to the read data drivers, or on the way of the
# decode's registers down to it
proc read_data_buffer {inst} {
  foreach iterm [buffer_sinks $inst] {
    if {[dict exists $::read_drivers [$iterm getInst]]} {
      return 1
    }
  }
  regsub {\$.*} [string map {\\ {}} [[buffer_root $inst] getName]] {} root_name
  return [string match u_ahb_regs.* $root_name]
}

proc report_inventory {stage} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      continue
    }
    if {[dict exists $::patch_names $name]} {
      set kind patch
    } elseif {[string match "${::eco_prefix}_input_buffer_*" $name]} {
      set kind isolation
    } elseif {[string match *_leaf_* $name] || [string match *_root $name] || [string match *_clock_tap_* $name]} {
      set kind clock
    } elseif {[string match "${::eco_prefix}_pace_delay_*" $name]} {
      set kind pace_delay
    } elseif {[string match *dlygate* [[$inst getMaster] getName]] || [string match *hold* $name]} {
      set kind hold_delay
    } else {
      set pins [lsort -unique [lmap iterm [buffer_sinks $inst] {[$iterm getMTerm] getName}]]
      regsub {\$.*} [string map {\\ {}} [[buffer_root $inst] getName]] {} root_name
      if {$pins eq "SCE"} {
        set kind scan_enable_tree
      } elseif {$pins eq "RESET_B"} {
        set kind reset_tree
      } elseif {[read_data_buffer $inst]} {
        set kind read_data_repeaters
      } elseif {$pins eq "SCD"} {
        set kind scan_path_buffers
      } elseif {[string match split_held_copy* $root_name]} {
        set kind held_copy_repeaters
      } else {
        set kind logic_buffers
      }
    }
    dict incr kinds $kind
  }
  set short 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    foreach pin {D SCD} {
      set slack [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] slack_min]
      if {$slack < $::eco_patch_hold_margin} {
        incr short
        break
      }
    }
  }
  puts [format "inventory %s new flops short of the hold margin: %d" $stage $short]
  set narrow 0
  set worst_slew 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set cell [get_full_name [get_cells [$inst getName]]]
    if {[tcl::mathfunc::min {*}[lmap pin {D SCD} {get_property [get_pins $cell/$pin] slack_min}]] < $::eco_hold_pad} {
      incr narrow
    }
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $cell/CLK] slew_max_rise])}]
  }
  puts [format "inventory %s new flops within %.2f ns of hold: %d" $stage $::eco_hold_pad $narrow]
  puts [format "inventory %s worst clock slew at a new flop: %.3f ns" $stage $worst_slew]
  set total 0
  dict for {kind count} $kinds {
    puts [format "inventory %s %-40s %4d" $stage $kind $count]
    incr total $count
  }
  puts [format "inventory %s %-40s %4d" $stage total $total]
}

# limits of the new nets on the placed patch, judged at global route
puts "repair: [hold_start_nets] start nets held"
repair_limits -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
guarded_placement
report_progress "eco limits"
route_touched eco_place 0
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  save_stage eco_trial
  exit
}

# setup, hold and the held copy's pace, on the extracted wires of a routed round
# The limits were repaired ahead of the first route, and buffers that a second repair of them added on long new
# nets moved their routes enough to cost 0.7 ns (run r22 trial), so a round repairs timing alone.
proc repair_touched {} {
  global block start_cells eco_patch_setup_margin eco_patch_hold_margin
  global_route -start_incremental
  delay_short_pace
  puts "repair: [hold_start_nets] start nets held"
  repair_timing -setup -setup_margin $eco_patch_setup_margin
  repair_timing -hold -hold_margin $eco_patch_hold_margin
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
      $inst setPlacementStatus PLACED
    }
  }
  guarded_placement
}
route_touched eco_route

# further rounds only while the extracted wires miss
proc routed_misses {} {
  set short [llength [lmap row [pace_slacks] {
    lassign $row inst reference hold setup release_hold release_setup
    expr {min($hold, $release_hold) < [pace_floor $reference] ? 1 : [continue]}
  }]]
  set slack [tcl::mathfunc::min {*}[lmap scene $::corners {corner_slack $scene max}] \
    {*}[lmap scene $::corners {corner_slack $scene min}]]
  puts [format "routed: worst slack %.3f ns, %d registers short of their pace" $slack $short]
  return [expr {$slack < $::eco_routed_margin || $short}]
}

for {set round 1} {[routed_misses] && $round <= $eco_repair_rounds} {incr round} {
  repair_touched
  route_touched eco_repair$round
}

# hold in shift mode
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set scan_case {scan_mode 1}
set shift_hold [tcl::mathfunc::min {*}[lmap scene $corners {corner_slack $scene min}]]
puts [format "shift mode: hold slack %.3f ns at the worst corner of %s" $shift_hold $corners]
if {$shift_hold < 0} {
  global_route -start_incremental
  puts "repair: [hold_start_nets] start nets held"
  repair_timing -hold -hold_margin $eco_patch_hold_margin
  guarded_placement
  route_touched eco_shift
}

# the ECO's own account of its cells
global_connect
check_placement
check_antennas -report_file $build/9_eco_antenna.rpt
drt::check_drc -output_file $build/9_eco_drc.rpt -fixed_pairs off
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
set removed [lmap name [dict keys $start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set channel [open $build/eco_cells.txt w]
puts $channel [join $added \n]
close $channel
puts "eco cells: [llength $added] added, [llength $changed] moved or resized, [llength $removed] removed"
if {[llength $changed] || [llength $removed]} {
  error "eco: start cells changed: [lrange [concat $changed $removed] 0 20]"
}
save_stage 9_eco
