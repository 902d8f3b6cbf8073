# Modes and tile of the 1 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/mlse.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

# Both top designs hold the Vt-recovered tile, so levels reads its ECO run
[[macro]]
name = "mlse_tile"
lef = "build/1g/mlse_tile/mlse_tile.lef"
gds = "build/1g/mlse_tile/final.gds"
report = "build/signoff/mlse_tile_1g_vt/report.json"
lib = { slow = "build/1g/mlse_tile/mlse_tile_ss.lib", typical = "build/1g/mlse_tile/mlse_tile_tt.lib", fast = "build/1g/mlse_tile/mlse_tile_ff.lib" }
