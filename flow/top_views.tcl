# Top timing view of one corner

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/kit.tcl
source $flow_dir/top.cfg.tcl
set views_dir $build_dir/views

# Read this corner's views alone, so that no other corner's delays leak in
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
set bank_lib $bank_views/fwc_bank_$corner.lib
if {![file exists $bank_lib]} {
    error "no $bank_lib: the bank's views must be built first"
}
foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs $bank_lib] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/final_$corner.spef

# Write the timing model, and at SS the abstract
write_timing_model -library_name fwc_top_$corner $views_dir/fwc_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/fwc_top.lef
}
