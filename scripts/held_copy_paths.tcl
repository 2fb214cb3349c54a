set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]

# both levels flat, each slice instance with the slice's parasitics

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier wcb_top
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)
foreach slice $::env(SLICE_INSTANCES) {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# the capture clock's stages of one pair, before the pairs; the reader skips them
puts "clock stages of pair 35"
foreach cell [list {split_held_copy\[35\]$_DFF_PP0_} {u_snapshot_cdc.hold_data\[243\]$_DFF_P_}] {
  set pins [get_pins -quiet "$cell/D"]
  if {$pins ne ""} {
    report_checks -to $pins -path_delay $side -format full_clock_expanded
  }
}

# the release hold bit (u_snapshot_cdc.hold_data[208 + i]) and the held copy of each stat_held bit
# The release 1.1 top has no held copy, so only its hold bits are reported.
for {set i 0} {$i < 44} {incr i} {
  set hold [expr {208 + $i}]
  foreach {kind cell} [list copy "split_held_copy\\\[$i\\\]\$_DFF_PP0_" hold "u_snapshot_cdc.hold_data\\\[$hold\\\]\$_DFF_P_"] {
    set pins [get_pins -quiet "$cell/D"]
    if {$pins eq ""} {
      puts "pair $i $kind absent"
      continue
    }
    puts "pair $i $kind path"
    report_checks -to $pins -path_delay $side -format full -digits 3
  }
}
puts "pairs done"
