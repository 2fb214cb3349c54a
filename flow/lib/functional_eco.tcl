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
set patch_clocks {}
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
      port {
        return [[$block findBTerm $target] getNet]
      }
      cut {
        # the driver moves to a new net, which the patch reads
        set port_net [[$block findBTerm $target] getNet]
        set net [$block findNet [escaped "${eco_prefix}_base_$target"]]
        if {$net ne "NULL"} {
          return $net
        }
        set net [odb::dbNet_create $block [escaped "${eco_prefix}_base_$target"]]
        set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
          error "patch: port $target has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set kept [[$driver getInst] isDoNotTouch]
        [$driver getInst] setDoNotTouch 0
        $driver disconnect
        $driver connect $net
        [$driver getInst] setDoNotTouch $kept
        return $net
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
# that read it stand anywhere along the way, so the new registers' places decide.
proc fixed_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set block_pins [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] ? $other : [continue]}}]
    if {[llength $block_pins]} {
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

# clock leaves of the new flops
# Sinks are grouped by place, at most eco_leaf_size to a leaf buffer. The leaves of a patch clock hang on the
# nearest release nets of that clock that drive leaf buffers and have fanout to spare, so the new flops sit at
# the depth of the release's own. A clone gate's output drives a root buffer, which drives its leaves.
proc sink_groups {sinks size} {
  set count [expr {([llength $sinks] + $size - 1) / $size}]
  set order [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [centre [$iterm getInst]] 1]}]]
  set stripes {}
  set per_stripe [expr {int(ceil(sqrt($count)))}]
  set stripe_size [expr {$per_stripe * $size}]
  set groups {}
  for {set start 0} {$start < [llength $order]} {incr start $stripe_size} {
    set stripe [lsort -real -index 1 [lmap item [lrange $order $start [expr {$start + $stripe_size - 1}]] {
      list [lindex $item 0] [lindex [centre [[lindex $item 0] getInst]] 0]
    }]]
    for {set first 0} {$first < [llength $stripe]} {incr first $size} {
      lappend groups [lmap item [lrange $stripe $first [expr {$first + $size - 1}]] {lindex $item 0}]
    }
  }
  return $groups
}

proc make_leaves {net prefix} {
  global block db eco_leaf_buffer eco_leaf_size
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaves {}
  set index 0
  foreach group [sink_groups $sinks $eco_leaf_size] {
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
    incr index
  }
  return $leaves
}

set clock_cells {}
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
      lappend branches [list $candidate [expr {$eco_leaf_size - $fanout}]]
    }
  }
  # the net named for this clock comes first, whatever its distance
  if {[dict exists $eco_clock_branches $clock]} {
    set preferred [pin_net {*}[dict get $eco_clock_branches $clock]]
    set fanout [llength [lmap iterm [$preferred getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set branches [linsert $branches 0 [list $preferred [expr {$eco_leaf_size - $fanout - $eco_clock_reserve}]]]
  }
  foreach leaf $leaves {
    lassign [centre $leaf] x y
    set best ""
    set best_distance 0
    for {set index 0} {$index < [llength $branches]} {incr index} {
      lassign [lindex $branches $index] candidate spare
      if {$spare <= 0} {
        continue
      }
      if {$index == 0 && [dict exists $eco_clock_branches $clock]} {
        set best 0
        set best_distance 0
        break
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [centre [$iterm getInst]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "patch: no branch of $clock with fanout to spare"
    }
    lassign [lindex $branches $best] candidate spare
    [$leaf findITerm A] connect $candidate
    lset branches $best [list $candidate [expr {$spare - 1}]]
    puts "patch: [$leaf getName] on [$candidate getName], [format %.0f [microns $best_distance]] um from its driver"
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
lappend new_cells {*}$clock_cells
puts "patch: [llength $clock_cells] clock buffers"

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

# legal places in free rows around the locked start cells
set_placement_padding -global -left 0 -right 0
detailed_placement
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

proc route_touched {stage} {
  set changed 0
  set rerouted 0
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
            && [dict get $::placed_at [$inst getName]] ne [$inst getLocation]} {
          set moved 1
        }
      }
      if {!$moved} {
        continue
      }
    }
    incr changed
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
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    save_stage eco_trial
    return
  }
  detailed_route -output_drc $::build/${stage}_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  read_routed_parasitics $stage
  report_progress "$stage routed"
  report_stage ${stage}_routed
  remember_pins
  remember_places
}

proc remember_places {} {
  set ::placed_at {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set ::placed_at [$inst getName] [$inst getLocation]
    }
  }
}
set placed_at {}

# limits of the new nets on the placed patch
puts "repair: [hold_start_nets] start nets held"
repair_limits -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
detailed_placement
report_progress "eco limits"
route_touched eco_route
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  exit
}

# setup and hold of what the ECO added or loads, on its extracted wires
global_route -start_incremental
puts "repair: [hold_start_nets] start nets held"
repair_limits -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_patch_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
route_touched eco_repair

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
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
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
