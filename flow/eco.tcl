# ECO on the routed level, first part: repair slew, capacitance and hold on
# the extracted wires, place the new and resized cells, and give the nets whose
# pins changed or moved new guides. flow/eco_route.tcl routes them in a session
# of its own.

source [file join [file dirname [info script]] corners.tcl]

# The routed level, or the routed ECO of the pass before (flow/eco_stage.sh)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {SS FF}}]
read_db $build_dir/$input.odb
load_corner_timing $corners
read_tree_constraints

set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal [setting min_layer]-[setting max_layer] -clock [setting clock_min_layer]-[setting max_layer]
foreach {layer adjustment} [setting route_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires as sign-off does, on the parasitics extracted in a
# session of their own
foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}
if {$corners eq "FF"} {
  # The port pass (flow/eco_stage.sh): FF alone, as sign-off times each
  # corner in a session of its own. The port delays count from the register
  # nearest the clock's mean arrival, which with both corners loaded is the
  # register nearest it at both, and can stand beside a port path's own
  # register while the one of FF alone does not. Repair only if this session
  # finds hold that the session of both corners did not.
  set hold [worst_slack FF min]
  set previous $::env(ECO_PREVIOUS_HOLD)
  if {$hold >= [setting hold_margin] || $hold >= $previous - 0.5} {
    puts [format "ECO: hold at FF alone %.1f ps, with both corners %.1f ps: no port pass" $hold $previous]
    exit 3
  }
  puts [format "ECO: hold at FF alone %.1f ps, with both corners %.1f ps: port pass" $hold $previous]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_pass${pass}_before_hold.rpt
  set before [dict create setup_ps [worst_slack FF max] hold_ps $hold]
} else {
  report_corners [expr {$pass == 1 ? "eco_before" : "eco_pass${pass}_before"}]
  set before [dict create setup_ps [worst_slack SS max] hold_ps [worst_slack FF min]]
}

# Where every instance stands and what it is, to find what the repair changed
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set old_states [instance_states]

# Repair on the extracted wires, the same margins as at global route
set margins {}
foreach name {slew_margin cap_margin} {
  if {[dict exists $settings $name]} {
    lappend margins -$name [setting $name]
  }
}
global_route -start_incremental
repair_design {*}$margins
repair_timing -hold -hold_margin [setting hold_margin] -setup_margin [setting setup_margin]

# Place the new and resized cells. Cells that the repair left alone are locked,
# so that only new and changed cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_states $name] && [lindex [dict get $old_states $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every signal net on a new, removed, resized or moved
# instance, so that the router takes them again
set new_states [instance_states]
set changed {}
dict for {name state} $new_states {
  if {![dict exists $old_states $name] || [dict get $old_states $name] ne $state} {
    lappend changed $name
  }
}
set removed 0
dict for {name state} $old_states {
  if {![dict exists $new_states $name]} {
    incr removed
  }
}
set nets [dict create]
foreach name $changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Take the nets of the cells beside each changed one too, in its row and the
# rows above and below, because a new neighbour can leave one of their pins
# without an access point for the wires that they have (DRT-1231)
set reach [ord::microns_to_dbu 1.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach name $changed {
  set box [[$block findInst $name] getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $other_row]} {
      continue
    }
    foreach item [dict get $rows $other_row] {
      lassign $item x_min x_max inst
      if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}

# Take up the nets whose wires end on one of their pins in a global-route cell
# that holds none of that pin's access points (flow/eco_access.py lists them
# from the routed database): the router's search-and-repair passes cannot
# take such a net up again, and stop with DRT-1231
set channel [open $build_dir/eco_access.txt]
set access_nets 0
foreach name [split [read $channel] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name, which flow/eco_access.py lists"
  }
  if {![dict exists $nets $name]} {
    dict set nets $name $net
    incr access_nets
  }
}
close $channel

# A removed buffer leaves its driver's and loads' net with a pin less
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO: %d instances new, resized or moved, %d removed, %d nets to route again, %d of them beside, %d for pin access" \
  [llength $changed] $removed [dict size $nets] $neighbours $access_nets]
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect
write_stage eco_placed

# What the repair changed and the slack before it, for the stage's summary
set channel [open $build_dir/eco_placed.txt w]
puts $channel "pass $pass"
puts $channel "changed [llength $changed]"
puts $channel "removed $removed"
puts $channel "rerouted [dict size $nets]"
puts $channel "rerouted_for_access $access_nets"
puts $channel [format "setup_before_ps %.1f" [dict get $before setup_ps]]
puts $channel [format "hold_before_ps %.1f" [dict get $before hold_ps]]
close $channel
