# Top paths by class

source [file join [file dirname [info script]] .. flow corners.tcl]

# Read the top and time it at SS and FF with the tree built, on the
# parasitics given, or on the placement's estimate when there are none
read_db $::env(CLASS_ODB)
load_corner_timing
read_tree_constraints
if {[info exists ::env(CLASS_SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Group the paths by where they start or end: the tiles' pins, the SRAMs'
# pins, the block's own ports, and the rest between the top's registers
set tiles [get_cells -quiet u_tile*]
set srams [get_cells -quiet -filter "ref_name =~ fake*"]
if {[llength $tiles] == 0 || [llength $srams] == 0} {
  error "no tile or no SRAM found"
}
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set classes [list \
  "into the tiles" [list -to $tile_inputs] \
  "out of the tiles" [list -through $tile_outputs] \
  "into the SRAMs" [list -to $sram_inputs] \
  "out of the SRAMs" [list -through $sram_outputs] \
  "from the input ports" [list -from [all_inputs -no_clocks]] \
  "to the output ports" [list -to [all_outputs]] \
  "all" {}]

set reports $::build_dir/reports
file mkdir $reports
set index 0
foreach {name selection} $classes {
  incr index
  foreach {corner side} {SS max FF min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -scenes $corner -group_path_count 3 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "class %-22s %s %s: no path" $name $corner $side]
      continue
    }
    set worst [lindex $paths 0]
    puts [format "class %-22s %s %s: %.1f ps, %s to %s" $name $corner $side [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks {*}$selection -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $reports/class_${index}_${corner}.rpt
  }
}
