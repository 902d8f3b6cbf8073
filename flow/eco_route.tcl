# ECO on the routed level, second part: route the nets that flow/eco.tcl left
# without wires, in a session of its own.
#
# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net whose old wires a new neighbour blocks. A second detailed_route in
# the same session then starts from the stopped router's state and stalls
# (304 markers through 64 iterations on the top, runs/rebuild_2.rst), so this
# script destroys that net's wires, saves the database as eco_retry.odb and
# exits with code 2; flow/eco_route.sh then starts a new session on it.

source [file join [file dirname [info script]] corners.tcl]

set input $::env(ECO_ROUTE_INPUT)
set attempt $::env(ECO_ATTEMPT)
read_db $build_dir/$input.odb
puts "ECO route: attempt $attempt on $input.odb"

set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal [setting min_layer]-[setting max_layer] -clock [setting clock_min_layer]-[setting max_layer]

set block [ord::get_db_block]
set command [list detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter [setting route_iterations] -verbose 1]
if {[catch {tee -variable route_log $command} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  # The router prints the name as the database holds it, brackets escaped
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route: no instance $inst_name for the pin that the router names"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO route: no net on $pin_name"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  write_stage eco_retry
  puts "ECO route: attempt $attempt stopped at $pin_name; [$net getName] is left without wires in eco_retry.odb"
  exit 2
}

set channel [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "ECO router markers: $markers"
write_stage eco

# Time the result on freshly extracted wires, now that the database is saved
load_corner_timing
read_tree_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corners eco_after
set channel [open $build_dir/eco_placed.txt]
set placed [read $channel]
close $channel
set channel [open $build_dir/eco_summary.txt w]
puts -nonewline $channel $placed
puts $channel "attempts $attempt"
puts $channel "drc $markers"
puts $channel [format "setup_after_ps %.1f" [worst_slack SS max]]
puts $channel [format "hold_after_ps %.1f" [worst_slack FF min]]
close $channel
if {$markers} {
  error "the ECO route leaves $markers markers; see $reports/eco_drc.rpt"
}
