# Constraint and supply checks

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(CHECK_ODB)
read_libraries SS
source $platform_dir/setRC.tcl

# Read one mode's constraints; an unmatched object stops here
puts "Checking $::env(CHECK_SDC)"
read_constraints $::env(CHECK_SDC)

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated flop unclocked in shift. Hold the flops' own scan
# enables at 1 instead and leave the gates' pins free.
if {$::env(CHECK_MODE) eq "shift"} {
  set enable [get_ports [setting scan_enable_port]]
  unset_case_analysis $enable
  set scan_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_enables [$inst getName]/SE
    }
  }
  set_case_analysis 1 [get_pins $scan_enables]
}

# Every endpoint constrained
estimate_parasitics -placement
check_constrained

# Every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# Every grid net in one piece and reaching its pins; cells are checked on
# the rows once detailed placement has put them there
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Constraints and supplies: PASS"
