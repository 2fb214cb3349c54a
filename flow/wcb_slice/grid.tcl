# rails and straps, the straps being the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 is also the vertical signal layer over the memories, so its straps are kept narrow. The top feeds
# them from its TopMetal2 straps at every crossing, 60 um apart, so their width adds little to the drop.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.28 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 across the memories' Metal4 supply pins
# Metal5 also carries the channels' buses east over the memories, so a pair every 32 um is left to the supply.
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 32.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
