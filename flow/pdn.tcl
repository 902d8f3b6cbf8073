# Power grid

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the level's grid
source [file join $flow_dir [setting top_module].grid.tcl]
pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
