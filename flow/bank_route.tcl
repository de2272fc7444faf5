# Merge bank routing

set corners {ss ff}
source [file join [file dirname [info script]] bank_session.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer $cts_wire_layer

# Route signals on M2 to M7 and clocks from M4, with the kit's track reserve
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

# Route globally and judge overflow and timing. The gcells at the page
# buffers' pin edges overflow by two or three tracks, which the detailed
# router has room to settle, so global routing goes on with them.
global_route -congestion_report_file $build_dir/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
write_timing_report $build_dir/global_route
write_corner_summary $build_dir/global_route

# Repair slew, setup and hold on the global routes, and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt -allow_congestion
repair_antennas
estimate_parasitics -global_routing
write_timing_report $build_dir/global_route_repaired
write_corner_summary $build_dir/global_route_repaired

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 0
check_antennas -report_file $build_dir/route_antenna.rpt

write_db $build_dir/route.odb
