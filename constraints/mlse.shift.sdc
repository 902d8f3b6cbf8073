# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan shift on, so that the chains are timed from flop to flop.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derates of the SRAMs to 10%, since their only view is typical.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk ports, 40% of the shift period
set core [at_mean_arrival clk]
set core_inputs [get_ports {eq_valid eq_sample* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {det_valid det_symbol* det_error* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports, with the ring_clk scan chain at 40% of its period
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# The core reset is asynchronous to clk in this mode too, and enters the same
# two-flop synchronizer. Bound its wire to one functional period and drop its
# hold check, since its edges may come at any time.
set_max_delay $::env(CLOCK_PERIOD_PS) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ring reset also enters a two-flop synchronizer in clk, which holds off
# the taking of a committed set while the ring is in reset. Bound its wire to
# one functional clk period beyond the port's ring budget. The hold check
# falls with the other ring_clk to clk paths below.
set_max_delay [expr {4500 + $::env(CLOCK_PERIOD_PS)}] -ignore_clock_latency -from [get_ports ring_rst_n] \
  -to [all_registers -clock clk]

# clk and ring_clk are asynchronous. Each crossing carries a held word whose
# request passes a two-flop synchronizer, so the word must settle within one
# functional clk period, as in the functional mode. Bound the crossing paths
# to that and drop their hold checks.
set_max_delay $::env(CLOCK_PERIOD_PS) -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
set_max_delay $::env(CLOCK_PERIOD_PS) -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
