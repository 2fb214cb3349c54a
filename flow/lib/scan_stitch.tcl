source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/lib/geometry.tcl
open_stage 4_1_global
set block [ord::get_db_block]

# the clock port behind a net, through gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# bands from north to south, each run in the other direction from the last
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {-int(floor($y / $band))}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $scan_twin] [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# flops of a chain with a hardened block are those within its columns
set blocks [instances_of $scan_block_master]
set assigned {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock block_index
  if {$block_index eq ""} {
    continue
  }
  set box [[lindex $blocks $block_index] getBBox]
  set members {}
  foreach inst [dict get $domains $clock] {
    set x [lindex [centre $inst] 0]
    if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]} {
      lappend members $inst
      dict set assigned [$inst getName] 1
    }
  }
  dict set chain_members $scan_in $members
}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock block_index
  if {$block_index ne ""} {
    continue
  }
  set members {}
  foreach inst [dict get $domains $clock] {
    if {![dict exists $assigned [$inst getName]]} {
      lappend members $inst
      dict set assigned [$inst getName] 1
    }
  }
  dict set chain_members $scan_in $members
}
set flop_count 0
dict for {clock insts} $domains {
  incr flop_count [llength $insts]
}
if {[dict size $assigned] != $flop_count} {
  error "scan: [expr {$flop_count - [dict size $assigned]}] flops are on no chain"
}

# stitch in order: flops north of the block, the block, flops south of it
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock block_index
  set members [dict get $chain_members $scan_in]
  set order {}
  if {$block_index eq ""} {
    # Flops west of the hardened blocks, between them and east of them are stitched region by region, so the
    # chain crosses a block's row only twice.
    set regions {}
    foreach inst $members {
      set x [lindex [centre $inst] 0]
      set region 1
      if {[llength $blocks] && $x < [microns [[[lindex $blocks 0] getBBox] xMin]]} {
        set region 0
      } elseif {[llength $blocks] && $x > [microns [[[lindex $blocks end] getBBox] xMax]]} {
        set region 2
      }
      dict lappend regions $region $inst
    }
    foreach region {0 1 2} {
      if {[dict exists $regions $region]} {
        lappend order {*}[serpentine [dict get $regions $region] $scan_band]
      }
    }
  } else {
    set block_inst [lindex $blocks $block_index]
    set middle [microns [expr {([[$block_inst getBBox] yMin] + [[$block_inst getBBox] yMax]) / 2}]]
    set north {}
    set south {}
    foreach inst $members {
      if {[lindex [centre $inst] 1] > $middle} {
        lappend north $inst
      } else {
        lappend south $inst
      }
    }
    set order [concat [serpentine $north $scan_band] [list $block_inst] [serpentine $south $scan_band]]
  }

  # A chain never ends on a synchroniser's first stage, whose capture would be lost to metastability.
  set last [lindex $order end]
  if {[string match $synchroniser_first_stage [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  set net [[$block findBTerm $scan_in] getNet]
  set index 0
  foreach inst $order {
    if {[[$inst getMaster] isBlock]} {
      set input [$inst findITerm scan_in]
      set output [$inst findITerm scan_out]
    } else {
      set input [$inst findITerm SCD]
      set output [$inst findITerm Q]
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[string map {[ _ ] {}} $scan_in]_$index"]
      $output connect $net
    }
    incr index
  }

  # the port's old driver, a tie or a buffer on one, goes and a buffer takes its place
  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set dead [$iterm getInst]
      foreach pin [$dead getITerms] {
        set pin_net [$pin getNet]
        $pin disconnect
        if {$pin_net ne "NULL" && [llength [$pin_net getITerms]] == 1 && [llength [$pin_net getBTerms]] == 0} {
          set tie [[lindex [$pin_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $pin_net
        }
      }
      odb::dbInst_destroy $dead
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $scan_out]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $scan_in to $scan_out on $clock: [llength $order] elements"
}

global_connect
save_stage 4_2_stitch
