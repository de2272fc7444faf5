# Session setup

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL).cfg.tcl

# Read the kit and block views at SS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_cell_libs SS] $macro_libs $block_libs] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Time recovery and removal too, as sign-off does
set sta_recovery_removal_checks_enabled 1

# Snap a length in um down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Load the database of the stage before, with the constraints
proc load_stage {name} {
    global build_dir sdc_file rc_file
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    source $rc_file
}
