# Top global route

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage cts

# Route globally on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion.rpt
check_placement

# Report timing and overflow on the global routes
estimate_parasitics -global_routing
write_timing_report $build_dir/grt
set file [open $build_dir/grt_congestion.rpt]
set overflow [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "Global route: $overflow gcell edges over capacity"
set summary [open $build_dir/grt.summary a]
puts $summary "overflow $overflow"
close $summary

write_db $build_dir/grt.odb
