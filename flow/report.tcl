# Timing report of a stage

proc write_timing_report {prefix} {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.timing.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $prefix.timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.timing.rpt

    set summary [open $prefix.summary w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $name]]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $summary "wns_$name $slack"
    }
    puts $summary [format "wns %.1f" [sta::worst_slack -max]]
    puts $summary [format "tns %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns %.1f" [sta::worst_slack -min]]
    puts $summary [format "utilization %.3f" [rsz::utilization]]

    # Count the logic cells by flavour, taps aside
    set counts {LVT 0 RVT 0 SLVT 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix] && ![string match TAPCELL* $master]} {
            dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts $summary "cells $cells"
    dict for {flavour count} $counts {
        puts $summary [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $summary
    puts [exec cat $prefix.summary]
}

# Scope of an instance or pin name: what stands before its last dotted part
proc name_scope {name} {
    set name [string map {\\ {}} $name]
    regsub {/[^/]*$} $name {} name
    regsub {\$_.*$} $name {} name
    set dot [string last . $name]
    return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

# Worst setup paths of one clock, with the cells on each. Cells that
# synthesis made up carry no scope in their names, so each path also gives
# the scopes of its start and end.
proc write_worst_paths {file clock count} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
        -endpoint_path_count 1 -to [get_clocks $clock]]
    set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    set paths [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}]
    set out [open $file w]
    puts $out "# [llength $paths] worst setup paths to $clock, one for each endpoint"
    puts $out "# Each cell is listed at its output, with its delay and the arrival in ps."
    set index 0
    foreach path $paths {
        incr index
        set points [get_property $path points]
        set start [get_full_name [get_property [lindex $points 0] pin]]
        set end [get_full_name [get_property [lindex $points end] pin]]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        puts $out ""
        puts $out [format "path %d  slack %.1f ps  data %.1f ps  %d cells" $index \
            [get_property $path slack] [expr {$last - $first}] [expr {[llength $points] / 2}]]
        puts $out "  start [string map {\\ {}} $start]  in [name_scope $start]"
        puts $out "  end   [string map {\\ {}} $end]  in [name_scope $end]"
        set previous 0.0
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                puts $out [format "    %-60s %-24s %7.1f %7.1f" [string map {\\ {}} [get_full_name $pin]] \
                    [get_property $cell ref_name] [expr {$arrival - $previous}] $arrival]
            }
            set previous [expr {[get_property $pin direction] eq "output" ? $arrival : $previous}]
        }
    }
    close $out
    puts "Wrote [llength $paths] paths to $file"
}
