source [file join [file dirname [info script]] kit.tcl]
open_stage 1_floorplan

# every flop to its scan twin
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  # The twin has more pins, so the flop is rebuilt under its own name, keeping the place and fence
  # that the floorplan gave it.
  set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept $net
      }
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  foreach net $kept {
    $net setDoNotTouch 1
  }
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage 2_scan_swap
