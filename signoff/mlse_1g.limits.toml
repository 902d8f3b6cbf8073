# MLSE detector top, 1 GHz grade: limits from the specification.
# Same function, outline, pins, layers, modes and port budgets as the
# 900 MHz grade; the core clock is 1 GHz, the IR-drop split moves toward the
# top, and the SRAM powers scale with the clock.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeregfile_128x64 = 2.23

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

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

[[goal]]
figure = "throughput_ratio"
value = "bench_payload_per_cycle * 32 / (256 - bench_survivor_depth)"
min = 1.0

# The outline of the 900 MHz grade, so that the grade is a drop-in footprint
[[goal]]
figure = "die_area_um2"
max = 84925.0
