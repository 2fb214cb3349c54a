# rails and straps, TopMetal2 straps across the whole die
set strap_width 4.0
set strap_spacing 6.0
set strap_pitch 60.0
set strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices joined from TopMetal2 onto their TopMetal1 straps
define_pdn_grid -name slices -macro -cells wcb_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# The queue memories lie on their side, so their Metal4 supply pins run east to west and take TopMetal1.
# A pair every 32 um leaves most of TopMetal1 over them to the wires that run up the column.
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memory -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 32.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}

# supply ports
# The TopMetal2 straps reach the die's edges, so each strap takes a pin of its port at its west and east end.
set block [ord::get_db_block]
foreach net_name {VSS VDD} signal {GROUND POWER} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setSigType $signal
  $bterm setIoType INOUT
}
