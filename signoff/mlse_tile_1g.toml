include = ["signoff/mlse_tile_1g.limits.toml", "signoff/mlse_tile.common.toml", "signoff/mlse_tile_1g.grade.toml"]
design = "designs/mlse_tile_1g.json"

# The closed design before Vt recovery: the frozen start of the Vt ECO
[files]
synth = "build/1g/mlse_tile/synth.v"
odb = "build/1g/mlse_tile/closed/final.odb"
gds = "build/1g/mlse_tile/closed/final.gds"
