# Merge bank routed repair

set corners {ss ff}
source [file join [file dirname [info script]] bank_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_route_layers

# Time the routed layout on extracted wires
read_extracted $build_dir/eco_before.spef
write_corner_summary $build_dir/eco_before

# Repair, and report
set eco_route_layers $route_layers
repair_routed $block
write_corner_summary $build_dir/eco_after
write_db $build_dir/eco.odb
