# Session helpers

# Options that the layout program takes beyond OpenROAD's
source [file join [file dirname [file normalize [info script]]] .. tools layout_options.tcl]

# Snap a length in um down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Load a stage's database with the constraints
proc load_stage {name} {
    global build_dir sdc_file rc_file
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    source $rc_file
}

# Write the figures of a stage at every corner
proc write_corner_summary {prefix} {
    global corners
    set out [open $prefix.corners w]
    foreach corner $corners {
        set setup_paths [find_timing_paths -corner $corner -path_delay max -sort_by_slack -group_path_count 1]
        set hold_paths [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
        set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
        puts $out [format "%s wns %.1f hold_wns %.1f" $corner $setup $hold]
    }
    close $out
    puts [exec cat $prefix.corners]
}
