# Global placement

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/scan.odb
load_flow_timing

global_placement -timing_driven -routability_driven -density [setting place_density]

# Connect the supplies of the placer's buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage global_place
