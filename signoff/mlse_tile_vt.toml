include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml", "signoff/mlse_tile.grade.toml",
  "signoff/vt.goals.toml"]
design = "designs/mlse_tile.json"

# Vt recovery, an ECO on the closed design that swaps only cell masters
[files]
synth = "build/mlse_tile/synth.v"
odb = "build/mlse_tile/final.odb"
gds = "build/mlse_tile/final.gds"

[frozen]
start = "build/mlse_tile/closed/final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the Vt flavours share their layout, so the ECO changes cell masters and nothing else"
