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

# Time on the kit's via resistances, as sign-off's extraction does
source [file join $flow_dir via_rc.tcl]
set_via_resistances $rc_file
read_extracted $build_dir/scan_hold_before.spef

proc hold_slack {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property [get_pins $name] slack_min] * 1.0}]
}

# Clock net of the flop that drives an input through buffers, or the port's
# name where a port drives it. A shift link within one leaf sees no skew
# from the trunk, so only links across leaves and from the ports count.
proc launch_leaf {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [[[$driver findITerm CLK] getNet] getName]
        }
        set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
    return ""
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

# Pad each scan input short of its margin, a buffer at a time: the first
# flops behind the scan_in ports, and the links of the chains that cross
# from one clock leaf to another
set before [net_pins $block]
set master [[ord::get_db] findMaster $scan_hold_buffer]
set short {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set launch [launch_leaf $iterm]
        set margin [expr {[string match scan_in* $launch] ? $scan_hold_port_margin : $scan_hold_margin}]
        if {$launch ne [[[$inst findITerm CLK] getNet] getName] && [hold_slack $iterm] < $margin} {
            lappend short [list $iterm $margin]
        }
    }
}
puts "Scan inputs short of their margin at FF: [llength $short]"
set count 0
foreach item $short {
    lassign $item iterm margin
    set start [hold_slack $iterm]
    set added 0
    while {[hold_slack $iterm] < $margin && $added < $scan_hold_most} {
        buffer_input $block $iterm $master scan_hold_$count
        incr count
        incr added
    }
    puts [format "%s/SI: hold %.1f ps at FF, %d buffers, %.1f ps before routing" [[$iterm getInst] getName] \
        $start $added [hold_slack $iterm]]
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
foreach item $short {
    set iterm [lindex $item 0]
    if {[hold_slack $iterm] < 0} {
        puts [format "Hold still short at %s/SI: %.1f ps" [[$iterm getInst] getName] [hold_slack $iterm]]
    }
}
write_db $build_dir/scan_hold.odb
write_timing_report $build_dir/scan_hold
write_corner_summary $build_dir/scan_hold
set summary [open $build_dir/scan_hold.summary a]
puts $summary "drc [drc_count $build_dir/scan_hold_drc.rpt]"
close $summary
