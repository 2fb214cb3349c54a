set level $env(LEVEL)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $env(EXTRA_LEF) {
  read_lef $lef
}

read_def build/$level/5_place.def
write_verilog build/$level/5_place.v
