# Top setup at SS alone

# The flash port's budgets count from the register whose clock arrives
# nearest the mean. With SS and FF loaded together, the earlier stages
# pick the register nearest the mean at both, 12 ps earlier at SS than
# the one that sign-off picks at SS alone (runs/r10). This stage times SS
# alone and repairs the setup that the later reference takes away.
set corners {ss}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
source [file join $flow_dir via_rc.tcl]
set ::clock_tree_built 1
load_stage scan_hold
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on the kit's via resistances, as sign-off's extraction does
set_via_resistances $rc_file
read_extracted $build_dir/setup_ss_before.spef

# Size the cells on the paths short of the margin, and route the changed
# nets again
set setup_slack [sta::worst_slack -max]
puts [format "Setup at SS alone: %.1f ps" $setup_slack]
set before [net_pins $block]
if {$setup_slack < $ss_setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $ss_setup_margin -skip_buffering
    detailed_placement
    set touched [unroute_changed $block $before]
    puts "$touched nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/setup_ss_congestion.rpt -allow_congestion
    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $build_dir/setup_ss_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        {*}[route_time_options $eco_route_seconds] -verbose 0
    puts "Router DRC violations after the setup repair: [drc_count $build_dir/setup_ss_drc.rpt]"
    read_extracted $build_dir/setup_ss_after.spef
    puts [format "Setup at SS alone after the repair: %.1f ps" [sta::worst_slack -max]]
} else {
    file copy -force $build_dir/scan_hold_drc.rpt $build_dir/setup_ss_drc.rpt
}
write_db $build_dir/setup_ss.odb
write_timing_report $build_dir/setup_ss
write_corner_summary $build_dir/setup_ss
set summary [open $build_dir/setup_ss.summary a]
puts $summary "drc [drc_count $build_dir/setup_ss_drc.rpt]"
close $summary
