# Modes and port budgets of the 1 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000", INPUT_BUDGET_PS = "640", OUTPUT_BUDGET_PS = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

# Port budgets of the tile, derived in the functional constraints
[[timing.port]]
name = ["rst_n", "win_start", "smp_*", "coef_*"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
