# Merge bank session with corners

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL).cfg.tcl

# Load each corner's cell views, with the macros' typical views at all of them
if {![info exists corners]} {
    set corners {ss ff}
}
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach corner $corners {
    foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set sta_recovery_removal_checks_enabled 1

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
        set setup_paths [find_timing_paths -corner $corner -path_delay max -group_path_count 1]
        set hold_paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
        set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
        puts $out [format "%s wns %.1f hold_wns %.1f" $corner $setup $hold]
    }
    close $out
    puts [exec cat $prefix.corners]
}
