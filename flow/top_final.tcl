# Top fill and final files

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage eco

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement

# Write the layout and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Extract parasitics. The kit has one set of extraction rules, so every
# corner's file comes from the same extraction. Where shorts stop
# extraction, the files are written from the global routes' estimate.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    puts "Extraction failed ($message), parasitics from the estimate of the global routes"
    global_route
    estimate_parasitics -global_routing -spef_file $build_dir/final_ss.spef
    file copy -force $build_dir/final_ss.spef $build_dir/final_tt.spef
    file copy -force $build_dir/final_ss.spef $build_dir/final_ff.spef
} else {
    foreach corner {ss tt ff} {
        write_spef $build_dir/final_$corner.spef
    }
}
write_timing_report $build_dir/final
