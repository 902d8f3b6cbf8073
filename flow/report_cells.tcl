# Cell counts and flavour mix

# Sort the instances into taps, fill, macros and cells of each flavour
proc cell_census {} {
  set block [ord::get_db_block]
  set census [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 R 0 L 0 SL 0]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr census macros
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict incr census taps
      dict set census tap_area [expr {[dict get $census tap_area] + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
      dict incr census cells
      dict set census cell_area [expr {[dict get $census cell_area] + $area}]
      regexp {_ASAP7_75t_(\w+)$} $name -> flavour
      dict incr census $flavour
      dict incr masters $name
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  dict set census core_area $core_area
  dict set census utilization [expr {100.0 * ([dict get $census cell_area] + [dict get $census tap_area] + [dict get $census macro_area]) / $core_area}]
  dict set census masters $masters
  return $census
}

proc write_cell_report {path} {
  set census [cell_census]
  set channel [open $path w]
  set cells [dict get $census cells]
  puts $channel [format "cells        %d (%.1f um2)" $cells [dict get $census cell_area]]
  puts $channel [format "taps         %d (%.1f um2)" [dict get $census taps] [dict get $census tap_area]]
  puts $channel [format "macros       %d (%.1f um2)" [dict get $census macros] [dict get $census macro_area]]
  puts $channel [format "core         %.1f um2, utilization %.1f%%" [dict get $census core_area] [dict get $census utilization]]
  foreach flavour {R L SL} label {RVT LVT SLVT} {
    puts $channel [format "%-12s %d (%.1f%%)" $label [dict get $census $flavour] [expr {100.0 * [dict get $census $flavour] / max($cells, 1)}]]
  }
  puts $channel ""
  dict for {name count} [dict get $census masters] {
    puts $channel [format "%-32s %6d" $name $count]
  }
  close $channel
}

# Write the figures of the run record
proc write_summary {path} {
  set census [cell_census]
  set cells [dict get $census cells]
  set channel [open $path w]
  puts $channel [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" [dict get $census cell_area]]
  puts $channel [format "core_area_um2 %.1f" [dict get $census core_area]]
  puts $channel [format "utilization_pct %.1f" [dict get $census utilization]]
  foreach flavour {R L SL} label {rvt lvt slvt} {
    puts $channel [format "%s_pct %.1f" $label [expr {100.0 * [dict get $census $flavour] / max($cells, 1)}]]
  }
  close $channel
}
