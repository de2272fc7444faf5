# Merge bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]

# Time with the trial tree, and without port drivers, which would add their
# delay to every arc of the view
set ::clock_tree_built 1
set ::views_without_drivers 1
load_stage cts_trial
estimate_parasitics -placement

# Write the outline with pins and blockages, and the SS timing model
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
write_timing_model -library_name ${design}_ss $abstract_dir/${design}_ss.lib
