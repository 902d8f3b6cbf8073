# Placement and timing repair

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/stitched.odb
load_flow_timing

# Give each input held at a constant its own tie cell beside it. Synthesis
# maps every constant of a kind to one cell, which in the top drives the write
# masks of all four reorder banks along their row. The scan stitch has by now
# removed the ties that held scan outputs low.
foreach {kind port} {TIEHI H TIELO L} {
  set cell ${kind}x1_ASAP7_75t_[flop_tag]
  set shared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      set net [[$inst findITerm $port] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
        set shared 1
      }
    }
  }
  if {$shared} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
  }
}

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
