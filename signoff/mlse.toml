include = ["signoff/mlse.limits.toml", "signoff/mlse.common.toml", "signoff/mlse.grade.toml"]
design = "design.json"
patience = 4

# The closed design before Vt recovery: the frozen start of the Vt ECO
[files]
synth = "build/mlse/synth.v"
odb = "build/mlse/closed/final.odb"
gds = "build/mlse/closed/final.gds"
