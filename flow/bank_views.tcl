# Merge bank hand-off views at one corner

set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source [file join [file dirname [info script]] bank_session.tcl]

# Time the final layout with its extracted wires, and without port drivers,
# which would add their delay to every arc of the timing model
set ::clock_tree_built 1
set ::views_without_drivers 1
load_stage final
read_spef $build_dir/final_$view_corner.spef

# Write the timing model, and at SS the abstract
set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
