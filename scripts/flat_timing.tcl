# Flat timing of the top and its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set block $::env(FLAT_BLOCK)
sta::set_thread_count 1
suppress_msg 1212
puts "\[flat $mode $corner\] reading Liberty and netlists"

# Read the corner's cells and both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set copies [get_cells -filter "ref_name == $block" *]
puts "\[flat $mode $corner\] [llength $copies] copies of $block"
if {[llength $copies] == 0} {
  puts "FLAT ERROR no instance of $block in $::env(FLAT_TOP)"
  exit 2
}

# Read a SPEF with the divider that its header names, since a flat layout
# writes its own slashes into names and the extractor then divides with a bar.
proc read_parasitics {path args} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# Annotate the top and every copy of the tile
set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  puts "\[flat $mode $corner\] reading parasitics"
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_parasitics $::env(FLAT_BLOCK_SPEF) -path [get_full_name $copy]
  }
  set ::clock_tree_built 1
} else {
  puts "note: no parasitics, so wires have no delay and clocks stay ideal"
}

# Constrain with the top's SDC of this mode
read_sdc $::env(FLAT_SDC)
puts "\[flat $mode $corner\] clk period [format %g [get_property [get_clocks clk] period]] ps"
if {$parasitics} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Report the worst paths and slacks
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s setup %.1f hold %.1f parasitics %s" $mode $corner $setup $hold [expr {$parasitics ? "yes" : "no"}]]
