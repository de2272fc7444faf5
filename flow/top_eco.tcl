# Top ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed layout on extracted wires
read_extracted $build_dir/eco_before.spef
write_timing_report $build_dir/eco_before
set open_ports [unbuffered_ports $block]
puts "Routed: setup [sta::worst_slack -max], hold [sta::worst_slack -min], [llength $open_ports] ports without a buffer"

# Buffer the open ports at their pins
set before [net_pins $block]
global_route -start_incremental
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers {}
foreach bterm $open_ports {
    lappend port_buffers [buffer_port $block $bterm $port_buffer_master port_buffer_[llength $port_buffers]]
}
detailed_placement
foreach inst $port_buffers {
    set_dont_touch [get_cells [$inst getName]]
}

# Repair on the extracted wires
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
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
puts "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion

# Route the touched nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $eco_route_seconds -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/eco_drc.rpt]]]]]
close $file
puts "Router DRC violations after the ECO: $violations"
write_db $build_dir/eco.odb

# Time again, and check the ports
read_extracted $build_dir/eco_after.spef
set open_ports [unbuffered_ports $block]
if {[llength $open_ports]} {
    error "ports still without a buffer: [lmap bterm $open_ports {$bterm getName}]"
}
write_timing_report $build_dir/eco
set summary [open $build_dir/eco.summary a]
puts $summary "drc $violations"
close $summary
