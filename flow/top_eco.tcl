# Top ECO on the routed design

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]

# Time the routed layout on extracted wires
read_extracted $build_dir/eco_before.spef
write_timing_report $build_dir/eco_before
write_corner_summary $build_dir/eco_before

# Repair in passes, each on the wires of the last. The first also buffers the
# open ports and pads hold, and its new wires can cost setup, which the next
# pass takes back by sizing.
file copy -force $build_dir/route_drc.rpt $build_dir/eco_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/eco_drc.rpt]]]]]
close $file
set port_buffer_count 0
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set open_ports [unbuffered_ports $block]
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    puts "ECO pass $pass: setup $setup_slack, hold $hold_slack, [llength $open_ports] ports without a buffer"
    if {$setup_slack >= 0 && $hold_slack >= 0 && [llength $open_ports] == 0} {
        break
    }
    set before [net_pins $block]
    global_route -start_incremental

    # Buffer the open ports at their pins
    set port_buffers {}
    foreach bterm $open_ports {
        lappend port_buffers [buffer_port $block $bterm $port_buffer_master port_buffer_$port_buffer_count]
        incr port_buffer_count
    }
    detailed_placement
    foreach inst $port_buffers {
        set_dont_touch [get_cells [$inst getName]]
    }

    # Repair on the extracted wires
    if {$pass == 1} {
        repair_design
    }
    if {$pass == 1} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_slack < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement

    # Take the wires off every net whose pins changed or moved
    set after [net_pins $block]
    set touched 0
    dict for {name places} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "ECO pass $pass: $touched nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion

    # Route the touched nets
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $eco_route_seconds -verbose 1
    set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/eco_drc.rpt]]]]]
    close $file
    puts "Router DRC violations after ECO pass $pass: $violations"
    read_extracted $build_dir/eco_pass$pass.spef
}
write_db $build_dir/eco.odb

# Check the ports, and report
set open_ports [unbuffered_ports $block]
if {[llength $open_ports]} {
    error "ports still without a buffer: [lmap bterm $open_ports {$bterm getName}]"
}
write_timing_report $build_dir/eco
write_corner_summary $build_dir/eco
set summary [open $build_dir/eco.summary a]
puts $summary "drc $violations"
close $summary
