include = ["signoff/mlse_1g.limits.toml", "signoff/mlse.common.toml", "signoff/mlse_1g.grade.toml"]
design = "designs/mlse_1g.json"
patience = 4

# The closed design before Vt recovery: the frozen start of the Vt ECO
[files]
synth = "build/1g/mlse/synth.v"
odb = "build/1g/mlse/closed/final.odb"
gds = "build/1g/mlse/closed/final.gds"
