# MLSE detector tile, 1 GHz grade: limits from the specification.
# Same function, pins and layers as the 900 MHz grade; the core clock is
# 1 GHz. The tile's outline is sized for this grade inside the top's die.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["*"]
uncertainty_ns = [0.008, 0.033]
