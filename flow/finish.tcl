# Fill, final database and reports

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/vt.odb

# Fill every gap in the rows, taps staying where they are. The placer needs
# a filler of each implant beside its cells, so the settings' fillers are
# taken in every flavour in use. Decaps are left out, because their metal can
# break spacing to wires already routed.
set fillers {}
foreach filler [setting filler_cells] {
  foreach vt [lsort -unique [concat [setting logic_vt] [setting flop_vt]]] {
    lappend fillers [regsub {_[A-Z]+$} $filler _[vt_tag $vt]]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, its DEF and the netlist without physical cells
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL*] $build_dir/final.v

# List the layout's LEF and GDS files for streaming. The kit's SRAMs have no
# GDS, so they stay black boxes in the stream.
set channel [open $build_dir/stream.txt w]
foreach lef [lef_files] {
  puts $channel "lef $lef"
}
foreach vt [lsort -unique [concat [setting logic_vt] [setting flop_vt]]] {
  puts $channel "gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds"
}
if {[dict exists $settings blocks]} {
  foreach block [setting blocks] {
    puts $channel "gds $::env(BLOCKS_DIR)/$block/final.gds"
  }
}
if {[dict exists $settings macros]} {
  foreach macro [setting macros] {
    puts $channel "blackbox $macro"
  }
}
close $channel

# Extract the routed wires and time both corners on them
load_corner_timing
read_tree_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
report_tree final
report_corners final
report_design_area

# Count cells and save the figures and a picture of the routed level
source [file join $flow_dir report_cells.tcl]
write_cell_report $build_dir/reports/final_cells.rpt
write_summary $build_dir/final_summary.txt
set figures [dict create hold_ps [worst_slack FF min]]
foreach stage {global_route route} {
  set channel [open $build_dir/${stage}_summary.txt]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {overflow drc}} {
      dict set figures {*}$line
    }
  }
  close $channel
}
add_figures $build_dir/final_summary.txt $figures
source [file join $flow_dir picture.tcl]
save_routed_picture $build_dir/final.png
