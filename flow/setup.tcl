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

source $flow_dir/session.tcl
