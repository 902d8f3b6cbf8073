include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml", "signoff/mlse_tile.grade.toml"]
design = "designs/mlse_tile.json"

# The closed design before Vt recovery: the frozen start of the Vt ECO
[files]
synth = "build/mlse_tile/synth.v"
odb = "build/mlse_tile/closed/final.odb"
gds = "build/mlse_tile/closed/final.gds"
