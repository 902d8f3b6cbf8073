# Top power grid

# Rails on M1 and M2, straps on M5 and M6 over the strip's cells, M7 straps
# across the whole die to meet the tiles' M6 pins, and an M8 and M9 mesh fed
# over its M9 pins
define_pdn_grid -name core -pins [setting supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width [setting rail_width] -pitch [setting rail_pitch] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width [setting rail_width] -pitch [setting rail_pitch] -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [setting [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M6 to M7 and M8 to M9 cuts apart, since pdngen's default arrays
# break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 pins meet the M5 straps that pass over them
define_pdn_grid -name sram -macro -cells [setting macros] -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tile -macro -cells [setting blocks] -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
