include = ["signoff/mlse_1g.limits.toml", "signoff/mlse.common.toml", "signoff/mlse_1g.grade.toml",
  "signoff/vt.goals.toml"]
design = "designs/mlse_1g.json"
patience = 4

# Vt recovery, an ECO on the closed design that swaps only cell masters
[files]
synth = "build/1g/mlse/synth.v"
odb = "build/1g/mlse/final.odb"
gds = "build/1g/mlse/final.gds"

[frozen]
start = "build/1g/mlse/closed/final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the Vt flavours share their layout, so the ECO changes cell masters and nothing else"
