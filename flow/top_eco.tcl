# Top ECO on the routed design

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed layout on extracted wires
read_extracted $build_dir/eco_before.spef
write_timing_report $build_dir/eco_before
write_corner_summary $build_dir/eco_before

# Repair, and report
set eco_route_layers $signal_layers
set violations [repair_routed $block]
write_db $build_dir/eco.odb
write_timing_report $build_dir/eco
write_corner_summary $build_dir/eco
set summary [open $build_dir/eco.summary a]
puts $summary "drc $violations"
close $summary
