# Hold at each data input of a routed level at FF, at edges from ideal up to
# the views' limit (view_input_edge_ps). The FF view is written at the ideal
# edge, and its check arcs are scalar, so the view holds for hold only if no
# edge up to the limit gives any input less hold slack than the ideal one.
#
# Environment as for flow/views.tcl: BUILD_DIR, SETTINGS, NUM_CORES,
# BLOCKS_DIR, SDC_FUNC; EDGE_REPORT names the report to write.

source [file join [file dirname [info script]] .. flow stage.tcl]

read_db $build_dir/final.odb
read_libraries FF
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# The constraints as the views read them: no port drivers, scan shift free
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports [setting scan_enable_port]]
read_spef $build_dir/final.spef

set limit [setting view_input_edge_ps]
set inputs [all_inputs -no_clocks]
if {![llength $inputs]} {
  error "no data inputs"
}

# The FF view is written at the ideal edge (flow/views.tcl); VIEW_EDGE names
# another one, as for the check's bad input
set view_edge [expr {[info exists ::env(VIEW_EDGE)] ? $::env(VIEW_EDGE) : 0}]
set edges [lsort -real -unique [list 0 [expr {$limit / 4.0}] [expr {$limit / 2.0}] \
  [expr {$limit * 3 / 4.0}] $limit $view_edge]]

# Worst hold slack of the paths from one port, or "none" if it starts none
proc hold_slack {port} {
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

set slacks {}
foreach edge $edges {
  set_input_transition $edge $inputs
  foreach port $inputs {
    dict set slacks [get_full_name $port] $edge [hold_slack $port]
  }
}

# For each input, the worst slack over the edges against the view's edge
set rows {}
set untimed 0
dict for {name values} $slacks {
  set timed [lsearch -all -inline -not [dict values $values] none]
  if {![llength $timed]} {
    incr untimed
    continue
  }
  if {[llength $timed] != [llength $edges]} {
    error "$name starts hold paths at some edges only"
  }
  set at_view [dict get $values $view_edge]
  set worst_edge $view_edge
  dict for {edge slack} $values {
    if {$slack < [dict get $values $worst_edge]} {
      set worst_edge $edge
    }
  }
  set worst [dict get $values $worst_edge]
  lappend rows [list $name $at_view $worst $worst_edge [expr {$worst - $at_view}]]
}
if {![llength $rows]} {
  error "no data input starts a hold path"
}
set rows [lsort -real -index 4 $rows]

set report [open $::env(EDGE_REPORT) w]
puts $report [format "Hold at FF from each data input at edges of %s ps, against the view's edge of %s ps (ps)" \
  [join $edges ", "] $view_edge]
puts $report [format "inputs with hold paths: %d; inputs without: %d" [llength $rows] $untimed]
set worst_row [lindex [lsort -real -index 2 $rows] 0]
set worst_loss [lindex $rows 0]
puts $report [format "worst slack at any edge: %.1f (%s at %s ps)" [lindex $worst_row 2] [lindex $worst_row 0] \
  [lindex $worst_row 3]]
puts $report [format "largest loss against the view's edge: %.1f (%s at %s ps)" [expr {-[lindex $worst_loss 4]}] \
  [lindex $worst_loss 0] [lindex $worst_loss 3]]
puts $report [format "%-32s %9s %9s %9s %8s" input "at view" worst "at edge" change]
foreach row [lrange $rows 0 19] {
  puts $report [format "%-32s %9.1f %9.1f %9s %+8.1f" {*}$row]
}
close $report

# Slacks are printed to 0.1 ps, so a smaller loss is rounding
set loss [expr {-[lindex $worst_loss 4]}]
if {$loss > 0.05} {
  puts [format "FAIL view edges: %s loses %.1f ps of hold at a %s ps edge against the view's %s ps" \
    [lindex $worst_loss 0] $loss [lindex $worst_loss 3] $view_edge]
  exit 1
}
puts [format "PASS view edges: no input loses hold at any edge up to %s ps against the view's %s ps; worst slack %.1f ps" \
  $limit $view_edge [lindex $worst_row 2]]
