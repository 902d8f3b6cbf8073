include = "signoff/mlse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mlse/synth.v"
odb = "build/mlse/final.odb"
gds = "build/mlse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
lib = { slow = "build/mlse_tile/mlse_tile_ss.lib", typical = "build/mlse_tile/mlse_tile_tt.lib", fast = "build/mlse_tile/mlse_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
