# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/place.odb
load_corner_timing

# Estimate clock wires on M5, whose resistance is under half the platform's
# default for clock nets, so that the tree is not oversized for wire that it
# will not get.
set_wire_rc -clock -layer [setting clock_wire_layer]

# Take macro clock pins off the net before the tree, if the level says how
set level_tree [file join $flow_dir [setting top_module].tree.tcl]
if {[file exists $level_tree]} {
  source $level_tree
  detach_macro_clocks
}

# Build the tree from the flop flavour's buffers. Dummy loads are left out,
# because with both corners loaded the builder finds no master for them
# (CTS-0118).
set buffers [setting clock_buffers]
set options {}
if {[dict exists $settings macro_cluster_size]} {
  lappend options -macro_clustering_size [setting macro_cluster_size]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$options
if {[info procs attach_macro_clocks] ne ""} {
  attach_macro_clocks
}
detailed_placement

# Count port delays from the built tree
read_tree_constraints
estimate_parasitics -placement
report_tree tree_built
report_corners tree_built

# Repair slew and capacitance, then setup at SS and hold at both corners
repair_design
repair_timing -setup -setup_margin [setting setup_margin] -repair_tns 100
repair_timing -hold -hold_margin [setting hold_margin] -setup_margin [setting setup_margin]
detailed_placement

# Mirroring follows in a session of its own (flow/tree_mirror.tcl): run here,
# after the threaded repairs, it broke ties between equal cells in an order
# that changed from run to run (11,004 to 11,009 cells mirrored on the same
# top database), while after reading the database it repeats exactly.
write_stage tree_placed
