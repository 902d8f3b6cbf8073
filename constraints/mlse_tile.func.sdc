# Tile constraints, functional mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off, since this mode times the functional paths alone.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the grade's settings. Every tile port meets a flop on
# both sides, so each budget splits one flop-to-flop path with the top. The
# broadcast registers sit in the feeder strip, one for each half of the tile
# row, so an input pin is at most about 160 um of wire from its register
# (two tiles and their channels across, and the strip height up): about 90 ps
# with repeaters plus 70 ps from clock to output at SS. The gather mux lies
# east of the centre, at most about 320 um from the west tile's outputs:
# about 170 ps of wire plus 80 ps for the mux and setup. At 900 MHz inputs
# get 444 ps and outputs 555 ps, which leaves the top twice its estimate on
# both sides. At 1 GHz inputs get 640 ps and outputs 750 ps, which holds the
# tile's port paths near their delay after the tree and leaves the top the
# rest of the period. The input budget keeps room for hold buffers and for
# the word and window gates, whose enables come straight from the ports and
# are due before the registers' mean clock arrival.
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n win_start smp_seed* smp_load smp_word* coef_*}]
set_input_delay {*}$outside -max $::env(INPUT_BUDGET_PS) $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $::env(OUTPUT_BUDGET_PS) [get_ports {res_valid res_word*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_word*}]

# scan ports, 40% of the period
set_input_delay {*}$outside -max [expr {round(0.4 * $::env(CLOCK_PERIOD_PS))}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {round(0.4 * $::env(CLOCK_PERIOD_PS))}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
