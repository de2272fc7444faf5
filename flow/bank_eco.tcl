# Merge bank routed repair

set corners {ss ff}
source [file join [file dirname [info script]] bank_session.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_route_layers

# Time the routed layout on extracted wires. The parasitics go through a
# SPEF file, because repair otherwise times on its own wire estimates and
# sees hold misses at the input ports as met. Shorts that routing may leave
# are kept, since the router's DRC report and sign-off count them.
proc read_extracted {file} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
    write_spef $file
    read_spef $file
}
read_extracted $build_dir/eco_before.spef
write_corner_summary $build_dir/eco_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_before.electrical.rpt

# Record each net's pins and their places, to find the nets that repair touches
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Find the ports that meet logic with no buffer between, which repair
# leaves behind where it removes or bypasses a port buffer
proc unbuffered_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Put a buffer between a port and the cells on its net, at the pin
proc buffer_port {block bterm master name} {
    set port_net [$bterm getNet]
    set inner_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    set inst [odb::dbInst_create $block $master $name]
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $inner_net
    } else {
        [$inst findITerm A] connect $inner_net
        [$inst findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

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
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
