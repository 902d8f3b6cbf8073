# Floorplan

source [file join [file dirname [info script]] stage.tcl]

# Read the netlist
read_lefs
read_libraries SS
read_verilog $build_dir/synth.v
link_design [setting top_module]
read_constraints $::env(SDC_FUNC)

# Size die and core
source [file join $flow_dir [setting top_module].outline.tcl]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# Make tracks and routing layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [setting min_layer]-[setting max_layer]

# Place macros
if {[file exists [file join $flow_dir [setting top_module].macros.tcl]]} {
  source [file join $flow_dir [setting top_module].macros.tcl]
}

# Insert taps and end caps
set tap TAPCELL_ASAP7_75t_[flop_tag]
tapcell -distance [setting tap_distance] -tapcell_master $tap -endcap_master $tap \
  -halo_width_x [setting tap_halo] -halo_width_y [setting tap_halo]

report_design_area
write_stage floorplan_init
