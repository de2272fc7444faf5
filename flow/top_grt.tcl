# Top global route

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage cts

# Endpoint pins after a net, through buffers and up to three gates, or
# an empty list where the net reaches a port or runs deeper
proc hold_endpoints {net gates} {
    set pins {}
    if {[llength [$net getBTerms]]} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match fake* [$master getName]]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        set left [expr {[regexp {^(BUF|HB)} [$master getName]] ? $gates : $gates - 1}]
        if {$left < 0} {
            return {}
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [hold_endpoints [$out getNet] $left]
                if {![llength $found]} {
                    return {}
                }
                lappend pins {*}$found
            }
        }
    }
    return [lsort -unique $pins]
}

# Route globally on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $grt_hold_margin

# Take out the hold buffers that the endpoints after them can spare. The
# repair pads many endpoints well past its margin. A buffer goes when every
# endpoint after it keeps the margin and a guard for the wires that change,
# with the delay of the buffers already taken before that endpoint counted
# against it, and at its slow-corner delay. The names are always given,
# because remove_buffers without any takes out every buffer, the clocks too.
set spent {}
set spare_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set endpoints [hold_endpoints [[$inst findITerm Y] getNet] 3]
    if {![llength $endpoints]} {
        continue
    }
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
        [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set fits 1
    foreach pin $endpoints {
        if {![dict exists $spent $pin]} {
            dict set spent $pin 0.0
        }
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack - [dict get $spent $pin] - $delay < $grt_hold_margin + $grt_hold_guard} {
            set fits 0
            break
        }
    }
    if {$fits} {
        foreach pin $endpoints {
            dict set spent $pin [expr {[dict get $spent $pin] + $delay}]
        }
        lappend spare_buffers $name
    }
}
puts "Hold buffers that their endpoints can spare: [llength $spare_buffers]"
if {[llength $spare_buffers]} {
    remove_buffers {*}$spare_buffers
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion.rpt
check_placement

# Report timing and overflow on the global routes
estimate_parasitics -global_routing
write_timing_report $build_dir/grt
set file [open $build_dir/grt_congestion.rpt]
set overflow [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "Global route: $overflow gcell edges over capacity"
set summary [open $build_dir/grt.summary a]
puts $summary "overflow $overflow"
close $summary

write_db $build_dir/grt.odb
