# Merge bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]
load_stage place
estimate_parasitics -placement

# Write the outline with pins and blockages, and the SS timing model
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
write_timing_model -library_name ${design}_ss -corner [sta::cmd_corner] $abstract_dir/${design}_ss.lib
