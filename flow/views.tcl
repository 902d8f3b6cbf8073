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

# Time the data inputs at the slowest edge that the parent may deliver, and
# the fast corner's view at an ideal edge for hold. The view's check arcs are
# scalar, so they hold only for edges up to that one.
set input_edge [setting view_input_edge_ps]
set data_inputs [all_inputs -no_clocks]
if {$corner ne "FF"} {
  set_input_transition $input_edge $data_inputs
}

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
set view $build_dir/${top}_[string tolower $corner].lib
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $view

# Limit the edge at each data input of the view, so that the parent's repair
# and sign-off hold its drivers to the edge that the arcs were timed at
set channel [open $view]
set text [read $channel]
close $channel
set limited 0
foreach port $data_inputs {
  set name [get_full_name $port]
  set pattern "pin(\"$name\") \{\n      direction : input;\n"
  set at [string first $pattern $text]
  if {$at < 0} {
    error "no input pin $name in $view"
  }
  set end [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 $end-1]      max_transition : $input_edge;\n[string range $text $end end]"
  incr limited
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "Views: $limited data inputs limited to $input_edge ps edges"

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
