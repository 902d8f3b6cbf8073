# Timing at both corners

source [file join [file dirname [info script]] stage.tcl]

# Read the functional constraints with scan shift left free, as the earlier
# stages do, so that hold repair also covers the chains
proc read_flow_constraints {} {
  read_constraints $::env(SDC_FUNC)
  set enable [get_ports [setting scan_enable_port]]
  unset_case_analysis $enable
  set_false_path -setup -from $enable
}

# Load SS for setup and FF for hold in one session, or the corners named
proc load_corner_timing {{corners {SS FF}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_flow_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use [setting dont_use]
}

# Source the constraints again once the tree stands, so that the port delays
# count from the clock's mean arrival at the registers
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_flow_constraints
}

proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc total_slack {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Print setup at SS and hold at FF, and write the worst paths of both
proc report_corners {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  puts [format "%s: setup at SS %.1f ps (TNS %.1f), hold at FF %.1f ps (TNS %.1f), hold at SS %.1f ps" $stage \
    [worst_slack SS max] [total_slack SS max] [worst_slack FF min] [total_slack FF min] [worst_slack SS min]]
  report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Print the tree's latency and skew at each corner
proc report_tree {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  report_clock_latency -digits 1 > $reports/${stage}_latency.rpt
  report_clock_skew -setup -digits 1 > $reports/${stage}_skew.rpt
  foreach corner {SS FF} {
    puts [format "%s: clk mean arrival at %s %.1f ps" $stage $corner [mean_clock_arrival clk $corner]]
  }
  report_clock_skew -setup -digits 1
}

# Add figures to a stage's summary
proc add_figures {path figures} {
  set channel [open $path a]
  dict for {name value} $figures {
    if {![string is integer -strict $value] && [string is double -strict $value]} {
      set value [format %.1f $value]
    }
    puts $channel "$name $value"
  }
  close $channel
}
