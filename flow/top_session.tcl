# Top session with corners

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL).cfg.tcl

# Load each corner's cell views and the routed bank's view of that corner
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach corner $corners {
    set bank_lib $bank_views/fwc_bank_$corner.lib
    if {![file exists $bank_lib]} {
        error "no $bank_lib: the bank's views must be built first"
    }
    foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs $bank_lib] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set sta_recovery_removal_checks_enabled 1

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
