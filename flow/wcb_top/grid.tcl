# rails, straps and pins on the TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices joined from TopMetal2 onto their TopMetal1 straps
define_pdn_grid -name slices -macro -cells wcb_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# The queue memories lie on their side, so their Metal4 supply pins run east to west and take TopMetal1.
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memory -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}
