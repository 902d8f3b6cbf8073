# Port register skew on the routed top

source [file join [file dirname [info script]] corners.tcl]

# Sign-off holds each register on a port path to within 5% of the period of
# the mean clock arrival at every corner. The top's data ports lie along the
# die's lower edge, far from the tree's trunk, so their leaves can end up
# late. Each leaf whose port registers arrive more than 4% of the period
# after the mean is driven from one level higher up the tree.
set input $::env(SKEW_INPUT)
set corners {SS FF}
read_db $build_dir/$input.odb
load_corner_timing $corners
read_tree_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}
set limit_ps [expr {0.04 * [setting period_ps]}]

# Registers on the data ports' paths, through any logic between
proc port_registers {patterns forward} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [string map {\\ {}} [$inst getName]] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}
set port_cells [dict merge [port_registers {eq_valid eq_sample*} 1] \
  [port_registers {det_valid det_symbol* det_error*} 0]]

# Find the late leaves at each corner
lassign [::clock_arrival::measure clk] name pins means
set block [ord::get_db_block]
set late {}
set registers 0
set worst_ps -1e9
dict for {pin arrivals} $pins {
  set pin_name [sta::get_full_name $pin]
  set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {![dict exists $port_cells $cell]} {
    continue
  }
  incr registers
  dict for {corner arrival} $arrivals {
    set offset_ps [expr {($arrival - [dict get $means $corner]) * 1e12}]
    set worst_ps [expr {max($worst_ps, $offset_ps)}]
    if {$offset_ps > $limit_ps} {
      set net [[[dict get $port_cells $cell] findITerm CLK] getNet]
      dict set late [$net getName] $net
    }
  }
}
if {$registers == 0} {
  error "no registers on the data ports' paths"
}
puts [format "Skew: %d port registers, latest %.1f ps after the mean, limit %.1f ps, %d late leaves" \
  $registers $worst_ps $limit_ps [dict size $late]]
if {![dict size $late]} {
  exit 3
}

# Drive each late leaf buffer from its parent's input net
proc driver_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "clock net [$net getName] is driven by [$inst getName], not a buffer"
  }
  return $inst
}
global_route -start_incremental
set nets [dict create]
dict for {name net} $late {
  set leaf [driver_buffer $net]
  set leaf_input [$leaf findITerm A]
  set parent_net [$leaf_input getNet]
  set parent [driver_buffer $parent_net]
  set upper_net [[$parent findITerm A] getNet]
  $leaf_input disconnect
  $leaf_input connect $upper_net
  dict set nets [$parent_net getName] $parent_net
  dict set nets [$upper_net getName] $upper_net
  puts "Skew: [$leaf getName] moved from [$parent_net getName] to [$upper_net getName]"
}

# Take up the nets that flow/eco_access.py lists, as the ECO does
set channel [open $build_dir/eco_access.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set nets $name [$block findNet $name]
  }
}
close $channel
dict for {name net} $nets {
  if {$net eq "NULL"} {
    error "Skew: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_skew.rpt
global_connect
write_stage eco_placed

set channel [open $build_dir/eco_placed.txt w]
puts $channel "pass skew"
puts $channel "changed 0"
puts $channel "removed 0"
puts $channel "rerouted [dict size $nets]"
puts $channel [format "skew_before_ps %.1f" $worst_ps]
puts $channel [format "setup_before_ps %.1f" [worst_slack SS max]]
puts $channel [format "hold_before_ps %.1f" [worst_slack FF min]]
close $channel
