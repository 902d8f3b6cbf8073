# Functional constraints with a setup margin that no clk path can meet

source constraints/mlse.func.sdc
set_clock_uncertainty -setup 1200 [get_clocks clk]
