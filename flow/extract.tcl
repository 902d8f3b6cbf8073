# Parasitics of a routed stage

source [file join [file dirname [info script]] stage.tcl]

# Extract in a session of its own, because extraction drops the router's
# patch shapes from the database that it reads
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
