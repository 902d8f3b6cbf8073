# Loop trial at the grade's period

source [file join [file dirname [info script]] .. flow stage.tcl]

# Read the closed tile, timed at SS at the trial's period with the tree
# built, either on its extracted wires or on the placement's estimate of
# them. The repair runs on the estimate.
set ::env(CLOCK_PERIOD_PS) $::env(TRIAL_PERIOD_PS)
read_db $::env(TRIAL_ODB)
load_flow_timing
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set parasitics $::env(TRIAL_PARASITICS)
if {$parasitics eq "extracted"} {
  read_spef $::env(TRIAL_SPEF)
} else {
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Endpoints of the two loops and of the history select that shares their
# compare: the path metrics, the decisions, which pick the branch metric of
# each predecessor, and the chosen history terms
set loops [dict create \
  recursion [get_pins {u_acs.path[*]_reg/D}] \
  decision [get_pins {u_acs.decision[*]_reg/D}] \
  history [get_pins {u_acs.chosen[*]_reg/D}]]
dict for {loop pins} $loops {
  if {[llength $pins] == 0} {
    error "no register of the $loop loop"
  }
}

proc loop_slack {loop} {
  set paths [find_timing_paths -to [dict get $::loops $loop] -path_delay max -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc share_slvt {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr total
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

proc report_trial {step} {
  puts [format "trial %s %s: worst setup %.1f ps, recursion %.1f ps, decision loop %.1f ps, history %.1f ps, SLVT %.1f%%" \
    $::parasitics $step [sta::time_sta_ui [sta::worst_slack_cmd max]] [loop_slack recursion] [loop_slack decision] \
    [loop_slack history] [share_slvt]]
  file mkdir $::build_dir
  dict for {loop pins} $::loops {
    report_checks -path_delay max -group_path_count 3 -format full -digits 1 -fields {slew cap fanout} \
      -to $pins > $::build_dir/trial_${::parasitics}_${step}_${loop}.rpt
  }
}

# Time the released cells
report_trial before
if {$parasitics eq "extracted"} {
  exit
}

# Let repair raise the drive and lower the Vt of cells on failing paths, with
# no new buffers, no cloning and no pin swaps, so that the loops gain only
# what their own cells can give. Repair aims at the margin given, to find
# how far the cells can take the loops. Placement and wires stay as routed,
# so the result is an estimate.
set_routing_layers -signal [setting min_layer]-[setting max_layer]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TRIAL_MARGIN_PS) -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_size_down -repair_tns 100 -max_passes 200
report_trial after
