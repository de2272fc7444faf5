# Routed repair helpers

# Time the routed layout on extracted wires. The parasitics go through a
# SPEF file, because repair otherwise times on its own wire estimates and
# sees hold misses at the input ports as met. Shorts that routing may leave
# are kept, since the router's DRC report and sign-off count them.
proc read_extracted {file} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
    write_spef $file
    read_spef $file
}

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

# Repair slews with the scan controls free. Both modes hold them constant,
# so timing sees no slew on the scan enable tree, while sign-off's slew check
# counts it.
proc repair_slew_unheld {margin} {
    set held [get_ports {scan_en scan_mode}]
    unset_case_analysis $held
    repair_design -slew_margin $margin
    set_case_analysis 0 $held
}

# Take the wires off every net whose pins changed or moved since the record,
# so that routing takes them again, and return their count
proc unroute_changed {block before} {
    set touched 0
    dict for {name places} [net_pins $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    return $touched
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

# Count the violations in a router DRC report
proc drc_count {report} {
    set file [open $report]
    set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
    return $count
}

# Repair the routed design in passes, each on the extracted wires of the one
# before. A pass buffers the open ports, repairs slews, setup and the hold
# that is short of its margin, and reroutes every net it changed. The first
# pass's new wires can cost setup, which the next takes back by sizing. The
# level's settings give the margins, the pass count and the routing layers.
proc repair_routed {block} {
    global build_dir port_buffer_cell eco_passes eco_setup_margin eco_hold_margin eco_slew_margin
    global eco_route_layers eco_route_seconds
    set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
    file copy -force $build_dir/route_drc.rpt $build_dir/eco_drc.rpt
    set port_buffer_count 0
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
        set open_ports [unbuffered_ports $block]
        set setup_slack [sta::worst_slack -max]
        set hold_slack [sta::worst_slack -min]
        report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_pass$pass.electrical.rpt
        set electrical [file size $build_dir/eco_pass$pass.electrical.rpt]
        puts "ECO pass $pass: setup $setup_slack, hold $hold_slack, slew and capacitance report of\
            $electrical bytes, [llength $open_ports] ports without a buffer"
        if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && [llength $open_ports] == 0} {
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

        # Repair on the extracted wires. After the first pass only sizes
        # change, since new buffers on the bank's pin nets came back as
        # longer detours with every reroute.
        if {$pass == 1 || $electrical > 0} {
            repair_design -slew_margin $eco_slew_margin
        }
        if {$pass == 1} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
        } else {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
        }
        if {$hold_slack < $eco_hold_margin} {
            repair_timing -hold -hold_margin $eco_hold_margin
        }
        if {$pass == 1 || $electrical > 0} {
            repair_slew_unheld $eco_slew_margin
        }
        detailed_placement

        # Route the changed nets again
        set touched [unroute_changed $block $before]
        puts "ECO pass $pass: $touched nets to route again"
        global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
        lassign [split $eco_route_layers -] bottom top
        detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
            {*}[route_time_options $eco_route_seconds] -verbose 0
        puts "Router DRC violations after ECO pass $pass: [drc_count $build_dir/eco_drc.rpt]"
        read_extracted $build_dir/eco_pass$pass.spef
    }

    # Fail on a port left without a buffer
    set open_ports [unbuffered_ports $block]
    if {[llength $open_ports]} {
        error "ports still without a buffer: [lmap bterm $open_ports {$bterm getName}]"
    }
    return [drc_count $build_dir/eco_drc.rpt]
}
