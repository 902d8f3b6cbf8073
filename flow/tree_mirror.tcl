# Clock tree, second part: mirroring, checks and reports

source [file join [file dirname [info script]] corners.tcl]

# Mirror cells where that shortens wires, straight after reading the
# database, so that the result depends only on the database's content
read_db $build_dir/tree_placed.odb
optimize_mirroring
check_placement -verbose
global_connect
write_stage tree

# Report both corners and the tree after repair
load_corner_timing
set_wire_rc -clock -layer [setting clock_wire_layer]
read_tree_constraints
estimate_parasitics -placement
report_tree tree
report_corners tree

source [file join $flow_dir report_cells.tcl]
write_cell_report $build_dir/reports/tree_cells.rpt
write_summary $build_dir/tree_summary.txt
add_figures $build_dir/tree_summary.txt [dict create hold_ps [worst_slack FF min]]
