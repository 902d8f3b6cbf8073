# Synthesis

yosys -import
source [file join [file dirname [info script]] kit.tcl]

set top [setting top_module]

# Read cells and macros as black boxes
foreach file [liberty_files SS 0] {
  read_liberty -lib -overwrite $file
}

# Take each hardened block's ports from its own RTL, as a black box
if {[dict exists $::settings blocks]} {
  set block_tops {}
  foreach block [setting blocks] {
    lappend block_tops --top $block
  }
  read_slang {*}$block_tops --ignore-assertions {*}$::env(BLOCK_RTL_FILES)
  foreach block [setting blocks] {
    blackbox $block
  }
}

# Read the RTL, package first
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flops word by word before synthesis. Left to
# synth, memory_share widens some of them and memory_dff moves flops into
# read ports, in an order that changes with unrelated RTL edits, and the
# flops are then named after the widened words.
yosys proc
flatten
memory_collect
memory_map

# Elaborate and flatten below the top. State machines keep the RTL's
# encoding, since a recoded one has state flops that no RTL register matches.
synth -top $top -flatten -nofsm -run :fine
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after the signal that it drives. Do it before the purge,
# which keeps the alphabetically first alias of a net rather than the
# register's own (shift[0] would become p2_rounded[0] in the solver).
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Barred cells
set dont_use {}
foreach pattern [setting dont_use] {
  lappend dont_use -dont_use $pattern
}

# Map flops to one flavour
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[setting flop_vt]_SS_nldm_220123.lib
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay over every flavour, against a buffer as the driver and
# four buffer inputs (3.9 fF) as the load
set liberty {}
foreach file [liberty_files SS 0] {
  lappend liberty -liberty $file
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[flop_tag]"
puts $constraints "set_load 3.898"
close $constraints
set script {}
if {[setting abc_script] ne "default"} {
  set script [list -script $::env(FLOW_HOME)/scripts/abc_[setting abc_script].script]
}
abc {*}$script {*}$liberty {*}$dont_use -D [setting period_ps] -constr $build_dir/abc.constr

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[flop_tag] H -locell TIELOx1_ASAP7_75t_[flop_tag] L
insbuf -buf BUFx2_ASAP7_75t_[flop_tag] A Y
check -assert -mapped

# Report and write
tee -q -o $build_dir/synth_cells.rpt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
