# No setup or hold violation after the Vt ECO, in either mode at any corner

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0
