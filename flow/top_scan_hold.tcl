# Top hold at the scan inputs, at FF alone

# The port budgets count from the register whose clock arrives nearest the
# mean. Sign-off picks it at one corner at a time, while the other stages,
# which load SS and FF together, pick the one nearest the mean at both. This
# stage times FF alone, as sign-off does, and pads the scan inputs to the
# margin that the level's settings give.
set corners {ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir eco.tcl]
set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extracted $build_dir/scan_hold_before.spef

# Scan flop inputs that a scan_in port reaches through buffers alone
proc scan_inputs {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend pins $iterm
        } elseif {[string match BUF* $master]} {
            lappend pins {*}[scan_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc hold_slack {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property [get_pins $name] slack_min] * 1.0}]
}

# Put a buffer in front of one input pin, beside its cell
proc buffer_input {block iterm master name} {
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    set inst [odb::dbInst_create $block $master $name]
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Pad each scan input short of the margin, a buffer at a time
set before [net_pins $block]
set master [[ord::get_db] findMaster $scan_hold_buffer]
set count 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    foreach iterm [scan_inputs [$bterm getNet]] {
        set start [hold_slack $iterm]
        set added 0
        while {[hold_slack $iterm] < $scan_hold_margin && $added < $scan_hold_most} {
            buffer_input $block $iterm $master scan_hold_$count
            incr count
            incr added
        }
        if {$added} {
            puts [format "%s: hold %.1f ps at FF, %d buffers, %.1f ps before routing" [$bterm getName] \
                $start $added [hold_slack $iterm]]
        }
    }
}
puts "Scan input hold buffers: $count"

# Route the changed nets again, and time them on their wires
if {$count} {
    global_route -start_incremental
    detailed_placement
    set touched [unroute_changed $block $before]
    puts "$touched nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/scan_hold_congestion.rpt -allow_congestion
    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $build_dir/scan_hold_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        {*}[route_time_options $eco_route_seconds] -verbose 0
    puts "Router DRC violations after the scan input buffers: [drc_count $build_dir/scan_hold_drc.rpt]"
    read_extracted $build_dir/scan_hold_after.spef
} else {
    file copy -force $build_dir/eco_drc.rpt $build_dir/scan_hold_drc.rpt
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
        foreach iterm [scan_inputs [$bterm getNet]] {
            if {[hold_slack $iterm] < 0} {
                puts [format "Hold still short at %s: %.1f ps" [$bterm getName] [hold_slack $iterm]]
            }
        }
    }
}
write_db $build_dir/scan_hold.odb
write_timing_report $build_dir/scan_hold
write_corner_summary $build_dir/scan_hold
set summary [open $build_dir/scan_hold.summary a]
puts $summary "drc [drc_count $build_dir/scan_hold_drc.rpt]"
close $summary
