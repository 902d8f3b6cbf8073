# Port and worst slack under one SDC

source [file join [file dirname [info script]] .. flow stage.tcl]

read_db $build_dir/final.odb
read_libraries SS
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

# Read the constraints. The integrator's files must stand without the
# sign-off helper, so the helper's procedures are checked for afterwards.
set sdc $::env(TIMING_SDC)
if {$::env(TIMING_HELPER)} {
  set ::clock_tree_built 1
}
read_constraints $sdc
if {!$::env(TIMING_HELPER) && ([namespace exists ::clock_arrival] || [info procs at_mean_arrival] ne "")} {
  error "$sdc sources the sign-off helper"
}
puts "\[sdc_timing\] [file tail $sdc] read, clk period [format %g [get_property [get_clocks clk] period]] ps"

# Take the worst slack of the paths that the options select
proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

# Print the worst slack of every path, from the inputs and to the outputs
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  puts "sdc_timing $check all [worst $side]"
  puts "sdc_timing $check inputs [worst $side -from [all_inputs -no_clocks]]"
  puts "sdc_timing $check outputs [worst $side -to [all_outputs]]"
}
