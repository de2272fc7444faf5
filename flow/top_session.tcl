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

source $flow_dir/session.tcl
