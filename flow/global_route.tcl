# Global routing and timing repair

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/tree.odb
load_corner_timing
read_tree_constraints

# Route signals and the tree on the level's own layers
set_routing_layers -signal [setting min_layer]-[setting max_layer] -clock [setting clock_min_layer]-[setting max_layer]
foreach {layer adjustment} [setting route_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the congestion report for a look at any overflow
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_initial

# Repair slew, setup and hold on the routed wires, rerouting what moved.
# A level may keep slew and capacitance a margin under their limits, because
# the routed estimate of a long net falls short of its extracted load.
set margins {}
foreach name {slew_margin cap_margin} {
  if {[dict exists $settings $name]} {
    lappend margins -$name [setting $name]
  }
}
repair_design {*}$margins
repair_timing -setup -setup_margin [setting setup_margin] -repair_tns 100
repair_timing -hold -hold_margin [setting hold_margin] -setup_margin [setting setup_margin]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect

# Count the overflowed routing cells that the last route left
proc overflow_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
set overflow [overflow_markers $reports/congestion_repair.rpt]
puts "Overflowed routing cells after repair: $overflow"
write_stage global_route

# Report both corners on the routed wires
estimate_parasitics -global_routing
report_tree global_route
report_corners global_route
source [file join $flow_dir report_cells.tcl]
write_cell_report $reports/global_route_cells.rpt
write_summary $build_dir/global_route_summary.txt
add_figures $build_dir/global_route_summary.txt [dict create hold_ps [worst_slack FF min] overflow $overflow]

# Detailed routing starts only from a route with no overflow
if {$overflow} {
  error "global route leaves $overflow overflowed routing cells; see $reports/congestion_repair.rpt"
}
