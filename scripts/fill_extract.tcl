set out $::env(FILL_OUT)
file mkdir $out

# copy of the routed level, with its fill as grounded metal
if {$::env(FILL_STEP) eq "copy"} {
  # the LEFs that sign-off reads, so that the unfilled copy is the layout that sign-off extracts
  foreach lef $::env(FILL_LEFS) {
    read_lef $lef
  }
  read_def $::env(FILL_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    puts "fill_extract: no net VSS in $::env(FILL_DEF)"
    exit 1
  }

  # fill as special wires of VSS, one for the level's fill and one for the blocks' shapes (FILL_SHAPES empty: none)
  set shapes $::env(FILL_SHAPES)
  if {$shapes ne ""} {
    set fill_wire [odb::dbSWire_create $ground ROUTED]
    set block_wire [odb::dbSWire_create $ground ROUTED]
    set layers {}
    set channel [open $shapes]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      set kind [lindex $line 0]
      if {$kind eq "fill" && [llength $line] == 6} {
        lassign $line kind name x1 y1 x2 y2
        set wire $fill_wire
        set type FILLWIRE
      } elseif {$kind eq "block" && [llength $line] == 7} {
        lassign $line kind instance name x1 y1 x2 y2
        set wire $block_wire
        set type BLOCKWIRE
      } else {
        puts "fill_extract: unparsed line $number of $shapes: $line"
        exit 1
      }
      if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          puts "fill_extract: line $number of $shapes names $name, which is no routing layer"
          exit 1
        }
        dict set layers $name $layer
      }
      odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 $type
    }
    close $channel
    puts "fill_extract: $number shapes from $shapes"
  }
  write_db $out/layout.odb
  puts "fill_extract: saved $out/layout.odb"
  exit
}

# extraction of the saved copy
read_db $out/layout.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the copy's fill, counted on the saved database
# Each special wire of VSS is read back; a box of the fill shape type counts for the level, a block wire of the
# second wire for the blocks.
proc count_fill {block} {
  set counts {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {$type ni {FILLWIRE BLOCKWIRE}} {
        continue
      }
      if {[$box isVia]} {
        continue
      }
      dict incr counts "$type [[$box getTechLayer] getName]"
    }
  }
  return $counts
}
set channel [open $out/counts.txt w]
dict for {key count} [count_fill $block] {
  lassign $key type layer
  puts $channel "[dict get {FILLWIRE copy BLOCKWIRE block} $type] $layer $count"
}
close $channel

# parasitics with sign-off's via resistances and capacitance scaling
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/typ.spef
set channel [open $out/typ.spef]
set text [read $channel]
close $channel
if {![regexp {\*C_UNIT 1 PF} $text]} {
  puts "fill_extract: $out/typ.spef has no capacitance unit of 1 PF to scale"
  exit 1
}
foreach {name scale} {slow 1.12 fast 0.88} {
  set channel [open $out/$name.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
puts "fill_extract: done"
