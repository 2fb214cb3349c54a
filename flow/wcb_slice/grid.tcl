# rails and straps, the straps being the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The top feeds the narrow TopMetal1 straps from its TopMetal2 straps at every crossing, 60 um apart, so their
# width adds little to the drop.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.28 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the core's TopMetal1 straps across the memories' Metal4 supply pins
# The memories lie on their side, so their Metal4 supply pins run east to west under the straps, which take
# them at every crossing. Metal5 is left to the wires that cross the columns from band to band.
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
