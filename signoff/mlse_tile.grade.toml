# Modes and port budgets of the 900 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111", INPUT_BUDGET_PS = "444", OUTPUT_BUDGET_PS = "555" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

# Port budgets of the tile, derived in the functional constraints
[[timing.port]]
name = ["rst_n", "win_start", "smp_*", "coef_*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.555]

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
