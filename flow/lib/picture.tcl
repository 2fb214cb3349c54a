set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {$::env(LEVEL) eq "wcb_top"} {
  read_lef $::env(BUILD_ROOT)/wcb_slice/wcb_slice.lef
}
read_def $::env(DEF_FILE)

# cell and macro outlines only, so that the file stays small
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Misc/Instances/* false} $::env(IMAGE_FILE)
