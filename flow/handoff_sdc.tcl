# Integrator constraints

source [file join [file dirname [info script]] stage.tcl]

set mode $::env(HANDOFF_MODE)
set source_sdc $::env(SDC_[string toupper $mode])
set out_dir $build_dir/handoff
file mkdir $out_dir

# Time the routed level at SS on its extracted wires
read_db $build_dir/final.odb
read_libraries SS
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

# Read the mode's constraints with the tree built, so that each clock's
# reference register is chosen as in sign-off
set ::clock_tree_built 1
read_constraints $source_sdc

# Split the constraints into whole Tcl commands, comments kept
set channel [open $source_sdc]
set text [read $channel]
close $channel
set commands {}
set command ""
foreach line [split [string trimright $text \n] \n] {
  append command $line
  if {[info complete $command\n]} {
    lappend commands $command
    set command ""
  } else {
    append command \n
  }
}
if {$command ne ""} {
  error "$source_sdc ends inside a command"
}

# Rewrite each command. A port delay against a reference register becomes a
# plain delay against the clock's edge, shifted by the register's rising clock
# arrival: late for -max and early for -min, as OpenSTA takes it.
set helper_words {at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built}
set references {}
set propagated 0
set lines {}
foreach command $commands {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
    continue
  }

  # Put in the grade's period and budgets, and work out the sums on them
  while {[regexp {\$::env\((\w+)\)} $command reference name]} {
    set command [string map [list $reference $::env($name)] $command]
  }
  while {[regexp {\[expr \{([-+*/(). 0-9a-z]*)\}\]} $command formula inside]} {
    set command [string map [list $formula [expr $inside]] $command]
  }
  if {$command eq "" && [lindex $lines end] eq ""} {
    continue
  }

  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "no reference register was chosen for $clock"
    }
    set pin [get_pins [lindex [split [lindex $chosen 0] ,] 1]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set references $name [list $clock $late $early]
    if {!$propagated} {
      set at [llength $lines]
      while {$at > 0 && [string match #* [lindex $lines $at-1]]} {
        incr at -1
      }
      set lines [linsert $lines $at \
        "# Clocks propagate through the routed tree, from which the port delays" \
        "# below are counted." \
        "set_propagated_clock \[all_clocks\]" ""]
      set propagated 1
    }
    lappend lines [format "# %s reaches %s at %.3f ps late and %.3f ps early at SS." \
      $clock [get_full_name $pin] $late $early]
    continue
  }

  if {[regexp {^\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $command \
      -> direction name side value ports]} {
    if {![dict exists $references $name]} {
      error "port delay against an unknown reference: $command"
    }
    if {![string is double -strict $value]} {
      error "port delay is not a number: $command"
    }
    lassign [dict get $references $name] clock late early
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "set_%s_delay -clock %s -%s %.3f %s" $direction $clock $side $delay $ports]
    continue
  }

  foreach word $helper_words {
    if {[string first $word $command] >= 0} {
      error "cannot resolve the sign-off helper in: $command"
    }
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$$name\\M" $command]} {
      error "cannot resolve \$$name in: $command"
    }
  }
  lappend lines $command
}
if {!$propagated} {
  error "$source_sdc counts no port delay from a clock's mean arrival"
}

# Write the resolved constraints
set path $out_dir/[setting top_module].$mode.sdc
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts "Handoff SDC: wrote $path"
