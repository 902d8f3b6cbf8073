# Tile power grid

# Rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
define_pdn_grid -name core -pins [setting supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width [setting rail_width] -pitch [setting rail_pitch] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width [setting rail_width] -pitch [setting rail_pitch] -offset 0 -followpins
lassign [setting m5_strap] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [setting m6_strap] width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
