# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/place.odb
load_corner_timing

# Estimate clock wires on M5, whose resistance is under half the platform's
# default for clock nets, so that the tree is not oversized for wire that it
# will not get.
set_wire_rc -clock -layer [setting clock_wire_layer]

# Take macro clock pins off the net before the tree, if the level says how
set level_tree [file join $flow_dir [setting top_module].tree.tcl]
if {[file exists $level_tree]} {
  source $level_tree
  detach_macro_clocks
}

# Build the tree from the flop flavour's buffers. Dummy loads are left out,
# because with both corners loaded the builder finds no master for them
# (CTS-0118).
set buffers [setting clock_buffers]
set options {}
if {[dict exists $settings macro_cluster_size]} {
  lappend options -macro_clustering_size [setting macro_cluster_size]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$options

# Split leaf nets whose registers spread wider than the span that keeps their
# clock slew under sign-off's limit at TT. The builder can leave a few far
# registers on a leaf (a gated branch of a dozen sinks across 80 um), and the
# flow's repair works only against the Liberty limits, which are far higher.
proc group_span {group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Merge the closest pair of groups while the merged span fits
proc leaf_groups {sinks span} {
  set groups {}
  foreach sink $sinks {
    lappend groups [list $sink]
  }
  while {[llength $groups] > 1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set merged [group_span [concat [lindex $groups $i] [lindex $groups $j]]]
        if {$best eq "" || $merged < $best} {
          set best $merged
          set pair [list $i $j]
        }
      }
    }
    if {$best > $span} break
    lassign $pair i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return $groups
}

proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc split_wide_leaves {span_um} {
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set buffers [setting clock_buffers]
  set count 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {[[$driver getMaster] getName] ni $buffers} continue

    # Collect the leaf's register and clock gate pins
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE" || [$master getName] in $buffers} {
        set sinks {}
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} continue
    lassign [$driver getLocation] driver_x driver_y
    set driver_sink [list {} $driver_x $driver_y]
    if {[group_span [concat $sinks [list $driver_sink]]] <= $span} continue
    set groups [leaf_groups $sinks $span]

    # Keep the group nearest the driver, moving the driver to its centre
    set nearest ""
    foreach group $groups {
      lassign [centre $group] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    if {[group_span [concat $nearest [list $driver_sink]]] > $span} {
      $driver setLocation {*}[centre $nearest]
      $driver setPlacementStatus PLACED
      incr moved
    }

    # Give each other group a buffer of the same size at its centre, fed from
    # the driver's own input net, so that it stays at the leaf's level
    set parent ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
    foreach group $groups {
      if {$group eq $nearest} continue
      lassign [centre $group] x y
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$count]
      set leaf [odb::dbNet_create $block clknet_split_$count]
      $leaf setSigType CLOCK
      foreach terminal [$buffer getITerms] {
        if {[$terminal isInputSignal]} {
          $terminal connect $parent
        } elseif {[$terminal isOutputSignal]} {
          $terminal connect $leaf
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        [lindex $sink 0] connect $leaf
      }
      incr count
    }
  }
  puts "Tree: $count buffers added and $moved moved to split leaves wider than $span_um um"
  global_connect
}

if {[dict exists $settings clock_leaf_span]} {
  split_wide_leaves [setting clock_leaf_span]
}
if {[info procs attach_macro_clocks] ne ""} {
  attach_macro_clocks
}
detailed_placement

# Count port delays from the built tree
read_tree_constraints
estimate_parasitics -placement
report_tree tree_built
report_corners tree_built

# Repair slew and capacitance, then setup at SS and hold at both corners
repair_design
repair_timing -setup -setup_margin [setting setup_margin] -repair_tns 100
repair_timing -hold -hold_margin [setting hold_margin] -setup_margin [setting setup_margin]
detailed_placement

# Mirroring follows in a session of its own (flow/tree_mirror.tcl): run here,
# after the threaded repairs, it broke ties between equal cells in an order
# that changed from run to run (11,004 to 11,009 cells mirrored on the same
# top database), while after reading the database it repeats exactly.
write_stage tree_placed
