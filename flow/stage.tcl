# Common stage setup

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(NUM_CORES)

# Silence the kit's output-pin timing groups, which every flavour repeats.
suppress_message STA 1212

# Read the kit and macro views
proc read_lefs {} {
  foreach lef [lef_files] {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

# Read constraints, stopping at any object that they do not match
proc read_constraints {sdc} {
  tee -variable log -quiet [list read_sdc $sdc]
  puts -nonewline $log
  if {[regexp {\[WARNING (STA-\d+)\][^\n]*} $log message]} {
    error "constraints in $sdc: $message"
  }
}

# Fail on any warning of check_setup: an unconstrained endpoint, an
# unclocked register, a register with several clocks or a loop
proc check_constrained {} {
  tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  puts -nonewline $log
  if {[regexp -line {^Warning: .*} $log message]} {
    error "check_setup: $message"
  }
}

# Time the level as the flow repairs it: SS, the functional constraints and
# the platform's wire parasitics. Scan shift is left free, so that the chains
# are timed and repaired together with the functional paths; the enable itself
# changes only in shift, so its setup is left to that mode's period.
proc load_flow_timing {} {
  read_libraries SS
  read_constraints $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
  set_dont_use [setting dont_use]
  set enable [get_ports [setting scan_enable_port]]
  unset_case_analysis $enable
  set_false_path -setup -from $enable
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}
