# Top detailed route

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage grt

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] {*}[route_time_options $route_seconds] -verbose 1

# Count the router's violations
set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/route_drc.rpt]]]]]
close $file
puts "Router DRC violations: $violations"

write_db $build_dir/route.odb

# Report timing on the extracted routes
read_extracted $build_dir/route.spef
write_timing_report $build_dir/route
set summary [open $build_dir/route.summary a]
puts $summary "drc $violations"
close $summary
