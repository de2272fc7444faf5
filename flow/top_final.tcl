# Top fill and final files

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage setup_ss

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement

# Write the layout and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Extract parasitics. The kit has one set of extraction rules, so every
# corner's file comes from the same extraction.
read_extracted $build_dir/final_ss.spef
foreach corner {tt ff} {
    file copy -force $build_dir/final_ss.spef $build_dir/final_$corner.spef
}
write_timing_report $build_dir/final
