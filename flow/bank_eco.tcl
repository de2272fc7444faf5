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
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_before.electrical.rpt

# Repair only what is left
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [file size $build_dir/eco_before.electrical.rpt]
set open_ports [unbuffered_ports $block]
puts "Routed: setup $setup_slack, hold $hold_slack, slew and capacitance report of $electrical bytes,\
    [llength $open_ports] ports without a buffer"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && [llength $open_ports] == 0} {
    puts "Nothing to repair"
    file copy -force $build_dir/route_drc.rpt $build_dir/eco_drc.rpt
    write_db $build_dir/eco.odb
    exit
}

# Repair on the routed database, then reroute the nets it touched
set before [net_pins $block]
global_route -start_incremental
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers {}
foreach bterm $open_ports {
    puts "Buffering port [$bterm getName]"
    lappend port_buffers [buffer_port $block $bterm $port_buffer_master port_buffer_[llength $port_buffers]]
}
detailed_placement
foreach inst $port_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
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
puts "Rerouting $touched nets"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 0

# Time again, and check the ports
read_extracted $build_dir/eco_after.spef
set open_ports [unbuffered_ports $block]
if {[llength $open_ports]} {
    error "ports still without a buffer: [lmap bterm $open_ports {$bterm getName}]"
}
write_corner_summary $build_dir/eco_after

write_db $build_dir/eco.odb
