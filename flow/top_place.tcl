# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
load_stage scan

# Place once for the scan order, then stitch the chains by location
global_placement -density $place_density
stitch_scan_chains $scan_chains scan_in scan_out $sync_first_patterns $build_dir/scan_chains.txt

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at SS
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Report timing after placement
estimate_parasitics -placement
source [file join $flow_dir report.tcl]
write_timing_report $build_dir/place
write_worst_paths $build_dir/worst_paths.rpt core_clk 30

write_db $build_dir/place.odb
write_def $build_dir/place.def
