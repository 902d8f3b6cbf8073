# Detailed routing

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/global_route.odb

# Route on the level's own layers along the global route's guides
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal [setting min_layer]-[setting max_layer] -clock [setting clock_min_layer]-[setting max_layer]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1

# Check antennas, though the kit's technology file states no rule
check_antennas -report_file $reports/antennas.rpt
write_stage route

# Count the router's markers; detailed routing must leave none
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $build_dir/route_summary.txt w]
puts $channel "drc $markers"
close $channel
puts "Router markers: $markers"
if {$markers} {
  error "detailed routing leaves $markers markers; see $reports/route_drc.rpt"
}
