# Block views

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(VIEW_CORNER)
set top [setting top_module]
read_db $build_dir/$::env(VIEW_STAGE).odb
read_libraries $corner
source $platform_dir/setRC.tcl

# Count the port delays from the built tree once the level is routed
set routed [expr {$::env(VIEW_STAGE) ne "place"}]
if {$routed} {
  set ::clock_tree_built 1
}

# Read the constraints without port drivers, because write_timing_model would
# count the clock port's driver into every arc of the view.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FUNC)

# Leave scan shift free, so that one view carries the functional and the
# scan arcs, and the top can time both of its modes with it.
unset_case_analysis [get_ports [setting scan_enable_port]]

# Write the Liberty view of this corner alone, on the extracted wires once
# the level is routed
if {$routed} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $build_dir/${top}_[string tolower $corner].lib

# Print the worst slew at a register clock pin, which sign-off limits at TT
if {$routed} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "Views: worst register clock slew at %s %.1f ps" $corner $worst]
}

# Write the abstract with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
