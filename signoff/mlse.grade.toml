# Modes and tile of the 900 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/mlse.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

# Both top designs hold the Vt-recovered tile, so levels reads its ECO run
[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
report = "build/signoff/mlse_tile_vt/report.json"
lib = { slow = "build/mlse_tile/mlse_tile_ss.lib", typical = "build/mlse_tile/mlse_tile_tt.lib", fast = "build/mlse_tile/mlse_tile_ff.lib" }
