# Placement and timing repair

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/stitched.odb
load_flow_timing

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup with placement parasitics
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage place

# Report timing at SS
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

# Count cells and flavours, taps aside
source [file join $flow_dir report_cells.tcl]
write_cell_report $reports/place_cells.rpt
write_summary $build_dir/place_summary.txt

# Save a picture of the placed level
source [file join $flow_dir picture.tcl]
save_picture $build_dir/place.png
