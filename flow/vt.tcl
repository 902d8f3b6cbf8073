# Vt recovery on the routed level

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/eco.odb
load_corner_timing
read_tree_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corners vt_before
set setup_before [worst_slack SS max]
set hold_before [worst_slack FF min]

# Keep setup at or above the floor, or where it was if it was lower, hold
# where it was, and add no slew or capacitance violator. A slower RVT driver
# can push a long net over the slew limit while setup still holds.
set setup_floor [expr {min($setup_before, [setting vt_setup_floor])}]
set hold_floor [expr {min($hold_before, 0.0)}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
proc timing_holds {} {
  return [expr {[worst_slack SS max] >= $::setup_floor && [worst_slack FF min] >= $::hold_floor &&
    [sta::max_slew_violation_count] <= $::slew_before &&
    [sta::max_capacitance_violation_count] <= $::cap_before}]
}

# Leave the cells between the data ports and their registers alone where
# the grade asks for it. A parent level times those paths through this
# level's view, which leaves them slack here that the parent needs.
set db [ord::get_db]
set rejected [dict create]
if {[dict exists $::settings vt_keep_ports] && [setting vt_keep_ports]} {
  set inputs [get_ports -quiet [setting vt_keep_ports_in]]
  set outputs [get_ports -quiet [setting vt_keep_ports_out]]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "the Vt port keep-out matches no input or no output"
  }
  set boundary [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]]
  foreach cell $boundary {
    dict set rejected [get_full_name $cell] 1
  }
  puts [format "Vt: %d cells on the port paths kept as they are" [dict size $rejected]]
}
proc vt_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $::rejected [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} {
      continue
    }
    set twin [$::db findMaster ${stem}R]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$slack >= [setting vt_min_slack]} {
      lappend candidates [list $slack $inst $master $twin]
    }
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# Swap the cells with the most slack first, a batch at a time, and rank the
# rest again after each batch that holds, which doubles the next batch. A
# batch that breaks timing is put back and tried at half the size, and a
# single cell that breaks it is left as it is.
set batch [setting vt_batch]
set swapped 0
set rounds 0
set candidates [vt_candidates]
puts [format "Vt: %d LVT and SLVT cells with at least %s ps of setup slack" [llength $candidates] \
  [setting vt_min_slack]]
while {[llength $candidates] && $rounds < [setting vt_rounds]} {
  incr rounds
  set group [lrange $candidates 0 [expr {$batch - 1}]]
  foreach item $group {
    [lindex $item 1] swapMaster [lindex $item 3]
  }
  if {[timing_holds]} {
    incr swapped [llength $group]
    puts [format "Vt: round %d, %d cells to RVT, %d in all, setup at SS %.1f ps" $rounds [llength $group] \
      $swapped [worst_slack SS max]]
    set candidates [vt_candidates]
    set batch [expr {min([setting vt_batch], 2 * $batch)}]
    continue
  }
  foreach item $group {
    [lindex $item 1] swapMaster [lindex $item 2]
  }
  if {[llength $group] == 1} {
    dict set rejected [[lindex $group 0 1] getName] 1
    set candidates [lrange $candidates 1 end]
  } else {
    set batch [expr {max(1, [llength $group] / 2)}]
  }
}
puts [format "Vt: %d cells swapped to RVT in %d rounds, %d left out" $swapped $rounds [dict size $rejected]]
report_corners vt_after
write_stage vt

set channel [open $build_dir/vt_summary.txt w]
puts $channel "swapped $swapped"
puts $channel [format "setup_before_ps %.1f" $setup_before]
puts $channel [format "hold_before_ps %.1f" $hold_before]
puts $channel [format "setup_after_ps %.1f" [worst_slack SS max]]
puts $channel [format "hold_after_ps %.1f" [worst_slack FF min]]
puts $channel "slew_violators_before $slew_before"
puts $channel "slew_violators_after [sta::max_slew_violation_count]"
puts $channel "cap_violators_before $cap_before"
puts $channel "cap_violators_after [sta::max_capacitance_violation_count]"
close $channel
